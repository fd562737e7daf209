import argparse
import collections
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wire_demand


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def unit_places(def_path, masters):
    layout = wire_demand.read_def(def_path, masters)
    unit, _, _, connected = wire_demand.assign_units(layout, masters)
    places = collections.defaultdict(list)
    for index in connected:
        if masters[layout.masters[index]]["class"].startswith("BLOCK"):
            continue
        places[unit[index]].append(wire_demand.cell_center(layout, masters, index))
    summary = {}
    for name, points in places.items():
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        summary[name] = {"cells": len(points), "centroid": (sum(xs) / len(xs), sum(ys) / len(ys)),
                         "x": (percentile(xs, 0.1), percentile(xs, 0.9)), "y": (percentile(ys, 0.1), percentile(ys, 0.9))}
    return summary


def main():
    parser = argparse.ArgumentParser(description="Each unit's centroid and spread on placed layouts, against a reference.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layout", action="append", required=True, help="LABEL=DEF; the first is the reference")
    parser.add_argument("--bound", type=float, required=True, help="largest centroid distance from the reference in um")
    parser.add_argument("--least-share", type=float, default=0.01, help="units with fewer cells are not judged")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.layout) < 2:
        parser.error("give a reference and at least one other layout")

    try:
        masters = wire_demand.read_lef(args.lef)
        layouts = []
        for item in args.layout:
            label, _, path = item.partition("=")
            if not path:
                parser.error(f"--layout {item}: want LABEL=DEF")
            layouts.append((label, unit_places(path, masters)))
    except wire_demand.InputError as error:
        print(f"arrangement: {error}", file=sys.stderr)
        sys.exit(1)

    reference_label, reference = layouts[0]
    total = sum(entry["cells"] for entry in reference.values())
    judged = [name for name in sorted(reference, key=lambda name: -reference[name]["cells"])
              if reference[name]["cells"] >= args.least_share * total]
    misses = []
    header = ["Unit", "Cells"] + [f"{label}: centroid, x and y of the middle 80% (um)" for label, _ in layouts] + \
             [f"{label} off (um)" for label, _ in layouts[1:]]
    rows = []
    for name in judged:
        row = [name, f"{reference[name]['cells']:,}"]
        for label, summary in layouts:
            entry = summary.get(name)
            row.append("-" if entry is None else "({:.0f}, {:.0f}) x {:.0f}-{:.0f} y {:.0f}-{:.0f}".format(
                *entry["centroid"], *entry["x"], *entry["y"]))
        for label, summary in layouts[1:]:
            entry = summary.get(name)
            if entry is None:
                misses.append(f"{name} has no cell in {label}")
                row.append("-")
                continue
            distance = math.dist(entry["centroid"], reference[name]["centroid"])
            row.append(f"{distance:.1f}")
            if distance > args.bound:
                misses.append(f"{name} in {label}: centroid {distance:.1f} um from {reference_label}'s, bound {args.bound:g}")
        rows.append(row)

    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        sys.exit(1)
    print(f"arrangement: {len(judged)} units of {len(layouts) - 1} layouts within {args.bound:g} um of {reference_label}")


if __name__ == "__main__":
    main()
