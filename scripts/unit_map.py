import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wire_demand


def main():
    parser = argparse.ArgumentParser(description="The unit of every cell, as the wiring demand table assigns it.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters = wire_demand.read_lef(args.lef)
        layout = wire_demand.read_def(args.def_path, masters, unplaced=True)
        unit, _, _, connected = wire_demand.assign_units(layout, masters)
    except wire_demand.InputError as error:
        wire_demand.fail(str(error))
    if not connected:
        wire_demand.fail(f"{args.def_path}: no connected cell")

    # area by unit, for the log and for sizing regions
    area = collections.Counter()
    with open(args.out, "w") as out:
        for index in sorted(connected):
            width, height = masters[layout.masters[index]]["size"]
            if masters[layout.masters[index]]["class"].startswith("BLOCK"):
                continue
            area[unit[index]] += width * height
            out.write(f"{layout.names[index]} {unit[index]}\n")
    for name, value in area.most_common():
        print(f"unit_map: {name:16s} {value:10.1f} um2")


if __name__ == "__main__":
    main()
