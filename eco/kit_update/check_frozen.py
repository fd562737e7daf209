#!/usr/bin/env python3
"""Check that the macros and the supply shapes on M1 to M7 are the same in two DEF files."""

import argparse
import collections
import re
import sys
from pathlib import Path

LOWER_LAYERS = {f"M{number}" for number in range(1, 8)}


def sections(path, names):
    """{section: [statements]} of the named DEF sections, each statement the words up to its ';'."""
    found = {name: [] for name in names}
    current = None
    words = []
    with open(path) as text:
        for line in text:
            head = line.split(None, 1)
            if not head:
                continue
            if current is None:
                if head[0] in names and not line.startswith("END"):
                    current = head[0]
                continue
            if head[0] == "END" and line.split()[1:2] == [current]:
                current = None
                continue
            words.extend(line.split())
            if words and words[-1] == ";":
                found[current].append(words[:-1])
                words = []
    return found


def macros(components, masters):
    """{instance: (master, status, x, y, orientation)} of the macros."""
    found = {}
    for words in components:
        if len(words) < 3 or words[2] not in masters:
            continue
        text = " ".join(words)
        place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        found[words[1]] = (words[2], *place.groups()) if place else (words[2], "UNPLACED")
    return found


def supply_shapes(special_nets, vias):
    """Counter of (net, shape) of every special wire or via whose routing layer is M1 to M7."""
    shapes = collections.Counter()
    for words in special_nets:
        net = words[1]
        text = " ".join(words)
        for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
            piece = piece.split(" + USE")[0].split(" + WEIGHT")[0].strip()
            layer = piece.split()[0] if piece else ""
            if layer not in LOWER_LAYERS:
                continue
            last = piece.split()[-1]
            if last in vias:
                piece = piece[: -len(last)] + vias[last]
            shapes[(net, piece)] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", type=Path, required=True, help="flow/settings.tcl, for the macro masters")
    parser.add_argument("start", type=Path)
    parser.add_argument("final", type=Path)
    args = parser.parse_args()

    masters = re.search(r"^set macro_masters \{([^}]*)\}", args.settings.read_text(), re.M).group(1).split()
    read = {}
    for label, path in (("start", args.start), ("final", args.final)):
        found = sections(path, ("VIAS", "COMPONENTS", "SPECIALNETS"))
        vias = {words[1]: " ".join(words[2:]) for words in found["VIAS"]}
        read[label] = (macros(found["COMPONENTS"], masters), supply_shapes(found["SPECIALNETS"], vias))
        print(f"{label}: {path}: {len(read[label][0])} macros, {sum(read[label][1].values())} supply shapes on M1 to M7")
        if not read[label][0] or not read[label][1]:
            raise SystemExit(f"{path}: no macro or no supply shape on M1 to M7 was read")

    failures = []
    start_macros, start_shapes = read["start"]
    final_macros, final_shapes = read["final"]
    for name in sorted(set(start_macros) | set(final_macros)):
        before, after = start_macros.get(name), final_macros.get(name)
        if before != after:
            failures.append(f"macro {name}: {' '.join(before) if before else 'absent'} -> {' '.join(after) if after else 'absent'}")
    lost = start_shapes - final_shapes
    gained = final_shapes - start_shapes
    for (net, shape), count in list(lost.items())[:10]:
        failures.append(f"{net} lost {count} x {shape}")
    for (net, shape), count in list(gained.items())[:10]:
        failures.append(f"{net} gained {count} x {shape}")

    if failures:
        for line in failures:
            print(line)
        print(f"FAIL: {sum(start_macros.get(name) != final_macros.get(name) for name in set(start_macros) | set(final_macros))} macros differ,"
              f" {sum(lost.values())} supply shapes lost and {sum(gained.values())} gained on M1 to M7")
        sys.exit(1)
    print(f"PASS: {len(final_macros)} macros in place and {sum(final_shapes.values())} supply shapes on M1 to M7 unchanged")


if __name__ == "__main__":
    main()
