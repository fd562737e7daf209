import collections
import re
import sys

# standard cells of a netlist by threshold flavour, macros apart
flavours = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
counts = collections.Counter()
for line in open(sys.argv[1]):
    # synthesis ends the line at the parenthesis, the layout tool's netlist goes on with the first pin
    match = re.match(r"\s*([A-Za-z0-9_]+)\s+\S+\s*\((\s*$|\.)", line)
    if not match:
        continue
    cell = match[1]
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if flavour:
        counts[flavours[flavour[1]]] += 1
    elif cell.startswith("fake"):
        counts["macros"] += 1

cells = counts["LVT"] + counts["RVT"] + counts["SLVT"]
print(f"cells {cells}")
for name in ("LVT", "RVT", "SLVT"):
    print(f"{name} {counts[name]} {100 * counts[name] / max(cells, 1):.1f}%")
print(f"macros {counts['macros']}")
