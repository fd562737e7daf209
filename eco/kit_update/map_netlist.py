#!/usr/bin/env python3
# the synthesized netlist with each banned cell swapped as the ECO swaps it, for the kit-update level
import argparse
import re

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
instance = re.compile(r"^(\s*)(\S+)(\s+\S+\s*\()")
with open(args.out, "w") as out:
    out.write(f"// {args.netlist} with the banned cells swapped by eco/kit_update/map_netlist.py\n")
    for line in open(args.netlist):
        match = instance.match(line)
        if match and match[2] in replacements:
            swaps[match[2]] = swaps.get(match[2], 0) + 1
            line = match[1] + replacements[match[2]] + line[match.end(2):]
        out.write(line)

for cell in sorted(swaps):
    print(f"{cell:28s} -> {replacements[cell]:28s} {swaps[cell]:6d}")
print(f"{sum(swaps.values())} instances swapped")
