#!/usr/bin/env python3
"""Check that a netlist holds no instance of a banned cell."""

import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", type=Path, required=True)
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    banned = {line.split()[0] for line in args.banned.read_text().splitlines() if line.strip() and not line.startswith("#")}
    if not banned:
        raise SystemExit(f"{args.banned} lists no cell")
    cells = collections.Counter()
    found = collections.defaultdict(list)
    with open(args.netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
                if match.group(1) in banned:
                    found[match.group(1)].append(match.group(2))
    if not cells:
        raise SystemExit(f"{args.netlist}: no instance was read")

    print(f"{args.netlist}: {sum(cells.values())} instances of {len(cells)} cells")
    count = sum(len(names) for names in found.values())
    for cell, names in sorted(found.items()):
        print(f"  {cell:26s} {len(names):7d}  {' '.join(names[:3])}{' ...' if len(names) > 3 else ''}")
    if count:
        print(f"FAIL: {count} banned instances")
        sys.exit(1)
    print(f"PASS: no instance of the {len(banned)} banned cells")


if __name__ == "__main__":
    main()
