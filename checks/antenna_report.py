import re
import sys
import xml.etree.ElementTree as ElementTree

# MARKERS BY RULE
# Prints each rule's marker count and its worst cumulative antenna ratio, and fails on
# any marker, or on a report that cannot be read or holds no rule.
report = ElementTree.parse(sys.argv[1]).getroot()
categories = [category.findtext("name") for category in report.iter("category")]
categories = [name for name in categories if name]
if not categories:
    print("ANTENNA-STRICT FAIL: the report lists no rule")
    sys.exit(1)
counts = {}
worst = {}
for item in report.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
    for value in item.iter("value"):
        match = re.match(r"\[#(sum_\w+)\] float: ([0-9.eE+-]+)", (value.text or "").strip())
        if match:
            worst[rule] = max(worst.get(rule, 0.0), float(match.group(2)))
for rule in sorted(counts):
    ratio = f", worst cumulative ratio {worst[rule]:.1f}" if rule in worst else ""
    print(f"FIGURE antenna_strict_{rule}_markers {counts[rule]}{ratio}")
total = sum(counts.values())
if worst:
    print(f"FIGURE antenna_strict_worst_ratio {max(worst.values()):.1f}")
print(f"ANTENNA-STRICT {'PASS' if total == 0 else 'FAIL'}: {total} markers over {len(categories)} rules")
sys.exit(0 if total == 0 else 1)
