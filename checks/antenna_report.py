import sys
import xml.etree.ElementTree as ElementTree

# MARKERS BY RULE
# Prints each rule's marker count and the largest value a marker carries, and fails on a
# report that cannot be read or holds no categories.
report = ElementTree.parse(sys.argv[1]).getroot()
categories = [category.findtext("name") for category in report.iter("category")]
if not categories:
    print("ANTENNA-STRICT FAIL: the report lists no rule")
    sys.exit(1)
counts = {name: 0 for name in categories}
largest = {}
for item in report.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
    for value in item.iter("value"):
        text = (value.text or "").strip()
        for token in text.replace("=", " ").replace(",", " ").split():
            try:
                number = float(token)
            except ValueError:
                continue
            largest[rule] = max(largest.get(rule, number), number)
for rule in sorted(counts):
    worst = f", largest value {largest[rule]:.1f}" if rule in largest else ""
    print(f"FIGURE antenna_strict_{rule}_markers {counts[rule]}{worst}")
total = sum(counts.values())
print(f"ANTENNA-STRICT {'PASS' if total == 0 else 'FAIL'}: {total} markers")
sys.exit(0 if total == 0 else 1)
