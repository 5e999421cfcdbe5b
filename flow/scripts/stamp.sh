#!/bin/sh
# Usage: stamp.sh STAMP FILE...
# Writes the hash of the files' names and contents to STAMP, touching it only when
# the hash changes, so that make redoes a stage on content and not on dates.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
hash=$(for file in "$@"; do echo "$file"; cat "$file"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
