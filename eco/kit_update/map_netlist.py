#!/usr/bin/env python3
# the synthesized netlist with each banned cell swapped as the ECO swaps it, for the kit-update level
import argparse

from check_banned import INSTANCE

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--replacements", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

replacements = {}
for line in open(args.replacements):
    fields = line.split()
    if fields and not fields[0].startswith("#"):
        replacements[fields[0]] = fields[1]

swaps = {}
with open(args.out, "w") as out:
    out.write(f"// {args.netlist} with the banned cells swapped by eco/kit_update/map_netlist.py\n")
    for line in open(args.netlist):
        match = INSTANCE.match(line)
        if match and match[1] in replacements:
            swaps[match[1]] = swaps.get(match[1], 0) + 1
            line = line[:match.start(1)] + replacements[match[1]] + line[match.end(1):]
        out.write(line)

for cell in sorted(swaps):
    print(f"{cell:28s} -> {replacements[cell]:28s} {swaps[cell]:6d}")
print(f"{sum(swaps.values())} instances swapped")
