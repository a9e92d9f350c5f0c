"""Worst antenna ratio in a report of the strict deck, against the ratio that may stand."""
import re
import sys
import xml.etree.ElementTree as tree

path, name, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
try:
    root = tree.parse(path).getroot()
except (OSError, tree.ParseError) as error:
    print(f"FAIL {name}: no readable report {path} ({error})")
    sys.exit(1)

# Each marker is one gate on one layer, with the ratio of every layer and the cumulative sums as values.
worst = (0.0, "", "")
markers = 0
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    values = {}
    place = ""
    for value in item.iter("value"):
        text = value.text or ""
        found = re.match(r"\[#(\w+)\] float: ([-0-9.e+]+)", text)
        if found:
            values[found.group(1)] = float(found.group(2))
        elif text.startswith("polygon:"):
            place = text.split("(")[1].split(";")[0]
    ratios = [number for key, number in values.items() if key.endswith("_ratio") or key.startswith("sum_")]
    if not ratios:
        print(f"FAIL {name}: marker of {rule} without ratios")
        sys.exit(1)
    markers += 1
    if max(ratios) > worst[0]:
        worst = (max(ratios), rule, place)

if markers == 0:
    print(f"{name}: no marker, worst ratio within the kit's limit: PASS")
    sys.exit(0)
verdict = "PASS" if worst[0] <= limit else "FAIL"
print(f"{name}: {markers} markers, worst ratio {worst[0]:.1f} ({worst[1]} at {worst[2]}), may stand up to {limit:g}: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
