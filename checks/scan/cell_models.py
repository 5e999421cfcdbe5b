#!/usr/bin/env python3
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])\w*$")


def convert(text, delay):
    # Icarus stops at the kit's edge-sensitive ifnone paths, so the specify blocks go. They
    # also drove the delayed_* inputs, which are then assigned straight from the pins.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.DOTALL)
    blocks = re.split(r"(?m)^(?=module\s)", text)
    converted = []
    for block in blocks:
        found = re.match(r"module\s+(\w+)", block)
        if found:
            name = found.group(1)

            def delayed_wires(match):
                names = [item.strip() for item in match.group(1).split(",")]
                lines = [f"wire {item} = {item[len('delayed_'):]};" for item in names]
                return "\n\t".join(lines)

            block = re.sub(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", delayed_wires, block)
            # With zero-delay clock buffers a new Q can reach the next flop ahead of that
            # flop's own clock edge, so flop and latch outputs get a small delay.
            if SEQUENTIAL.match(name) and not name.startswith("sg13g2_dlygate"):
                block, count = re.subn(r"\bbuf\s*\((Q(?:_N)?)\s*,", rf"buf #({delay}) (\1,", block)
                if count == 0:
                    sys.exit(f"cell_models: no Q buffer found in {name}")
        converted.append(block)
    return "".join(converted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--delay", default="0.1", help="flop and latch output delay in ns")
    options = parser.parse_args()
    with open(options.model) as handle:
        text = handle.read()
    result = convert(text, options.delay)
    undriven = set(re.findall(r"\bdelayed_\w+", result)) - set(re.findall(r"wire (delayed_\w+) =", result))
    if undriven:
        sys.exit(f"cell_models: delayed inputs left undriven: {sorted(undriven)[:5]}")
    with open(options.output, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
