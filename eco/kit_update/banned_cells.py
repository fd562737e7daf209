#!/usr/bin/env python3
"""Find the cells that the kit update bans, by function and input count in the flow's Liberty files."""

import argparse
import difflib
import itertools
import sys
from pathlib import Path

import liberty

HEADER = "# written by eco/kit_update/banned_cells.py from the Liberty files that flow/settings.tcl reads; do not edit"


def monotone(table, width):
    return all(not table[row] or table[row | (1 << bit)] for row in range(len(table)) for bit in range(width))


def minimal_sets(table, width, value):
    """Minimal sets of pins that force the monotone function to value when set to value, the others opposite."""
    found = []
    for size in range(1, width + 1):
        for chosen in itertools.combinations(range(width), size):
            row = sum(1 << (width - 1 - index) for index in chosen)
            if not value:
                row ^= (1 << width) - 1
            if table[row] == value and not any(set(earlier) <= set(chosen) for earlier in found):
                found.append(chosen)
    return found


def and_or_shape(table, width):
    """'aoi' or 'oai' for an inverting gate whose complement is a sum of disjoint products or a product of disjoint sums."""
    complement = tuple(not value for value in table)
    if not monotone(complement, width):
        return None
    for shape, value in (("aoi", True), ("oai", False)):
        groups = minimal_sets(complement, width, value)
        pins = [pin for group in groups for pin in group]
        if len(pins) == width == len(set(pins)) and len(groups) > 1 and max(map(len, groups)) > 1:
            return shape
    return None


def is_scan_mux(table, width):
    """True when one pin selects between two others, as in a scan flop's next state."""
    if width != 3:
        return False
    for select, first, second in itertools.permutations(range(3)):
        muxed = []
        for row in range(8):
            bits = [(row >> (2 - index)) & 1 for index in range(3)]
            muxed.append(bool(bits[first] if bits[select] else bits[second]))
        if tuple(muxed) == table or tuple(not value for value in muxed) == table:
            return True
    return False


def kind_of(cell):
    """'scan flop', 'aoi' or 'oai', from the cell's Liberty function, else None."""
    if cell.next_state:
        pins = sorted(set(cell.inputs) & set(liberty.parse_names(cell.next_state)))
        table = liberty.truth_table(cell.next_state, pins)
        return "scan flop" if is_scan_mux(table, len(liberty.support(table, pins))) else None
    if len(cell.outputs) != 1 or cell.latch:
        return None
    function = next(iter(cell.outputs.values()))
    if not function or len(cell.inputs) > 10:
        return None
    table = liberty.truth_table(function, cell.inputs)
    if liberty.support(table, cell.inputs) != cell.inputs:
        return None
    return and_or_shape(table, len(cell.inputs))


def is_banned(cell, kind):
    parts = cell.parts
    if not parts or parts.group("drive") != "x1" or kind is None:
        return False
    return kind == "scan flop" or len(cell.inputs) in (3, 4)


def read_corners(listing):
    """{corner: [Liberty path]} from lines 'CORNER PATH' that flow_libs.tcl writes."""
    corners = {}
    for line in Path(listing).read_text().splitlines():
        corner, path = line.split()
        corners.setdefault(corner, []).append(Path(path))
    if not corners:
        raise SystemExit(f"{listing} names no Liberty file")
    return corners


def query(paths):
    """{cell name: (Cell, kind)} of every cell in the files."""
    found = {}
    for path in paths:
        for cell in liberty.cells(liberty.read_text(path)):
            found[cell.name] = (cell, kind_of(cell))
    return found


def signature(cell, inverted=False):
    """What a legal stand-in must match: pins, and the truth table or the flop's next state and clock."""
    if cell.next_state:
        pins = sorted(set(cell.inputs) & set(liberty.parse_names(cell.next_state)))
        return ("flop", tuple(sorted(cell.inputs)), cell.clocked_on, liberty.truth_table(cell.next_state, pins))
    pins = sorted(cell.inputs)
    tables = tuple(liberty.truth_table(function or "0", pins) for function in cell.outputs.values())
    if inverted:
        tables = tuple(tuple(not value for value in table) for table in tables)
    return ("gate", tuple(pins), tables)


def drive(cell):
    text = cell.parts.group("drive")
    return float("0." + text[2:]) if text.startswith("xp") else float(text[1:].replace("p", "."))


def nearest(options):
    """The strongest drive under x1, else the weakest above it."""
    weaker = sorted((drive(cell), cell.name) for cell in options if drive(cell) < 1)
    stronger = sorted((drive(cell), cell.name) for cell in options if drive(cell) > 1)
    return weaker[-1][1] if weaker else stronger[0][1] if stronger else None


def alternatives(name, library, banned):
    """Legal cells of the banned cell's flavour with its function, and with its complement for a gate and an inverter."""
    cell = library[name][0]
    flavour = cell.parts.group("flavour")
    legal = [other for other, _ in library.values()
             if other.parts and other.parts.group("flavour") == flavour and other.name not in banned]
    by_signature = {}
    for other in legal:
        functions = [liberty.parse_names(function) for function in other.outputs.values() if function]
        if other.next_state or functions and all(set(names) <= set(other.inputs) for names in functions):
            by_signature.setdefault(signature(other), []).append(other)
    same = by_signature.get(signature(cell), [])
    inverted = [] if cell.next_state else by_signature.get(signature(cell, inverted=True), [])
    inverters = [other for other in legal if len(other.inputs) == 1 and len(other.outputs) == 1 and not other.next_state
                 and signature(other) == ("gate", tuple(other.inputs), ((True, False),))]
    return same, inverted, inverters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", required=True, help="lines 'CORNER PATH' of the flow's Liberty files")
    parser.add_argument("--out", type=Path, required=True, help="the banned list")
    parser.add_argument("--replacements", type=Path, help="the legal stand-ins of each banned cell")
    parser.add_argument("--check", type=Path, help="a committed list that must equal the one written")
    args = parser.parse_args()

    banned_by_corner = {}
    libraries = {}
    for corner, paths in read_corners(args.libs).items():
        library = query(paths)
        libraries[corner] = library
        banned_by_corner[corner] = sorted(name for name, (cell, kind) in library.items() if is_banned(cell, kind))
    corners = list(banned_by_corner)
    if any(banned_by_corner[corner] != banned_by_corner[corners[0]] for corner in corners):
        for corner in corners:
            print(f"{corner}: {len(banned_by_corner[corner])} banned", file=sys.stderr)
        raise SystemExit("the corners ban different cells")
    banned = banned_by_corner[corners[0]]
    if not banned:
        raise SystemExit("no cell of the flow's Liberty is banned")

    library = libraries[corners[0]]
    lines = [HEADER, "# cell kind inputs"]
    for name in banned:
        cell, kind = library[name]
        lines.append(f"{name} {kind.replace(' ', '_')} {len(cell.inputs)}")
        print(f"{name:26s} {kind:9s} {len(cell.inputs)} inputs")
    print(f"{len(banned)} banned cells at {', '.join(corners)}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    if args.check:
        committed = args.check.read_text().splitlines() if args.check.exists() else []
        if committed != lines:
            sys.stdout.writelines(line + "\n" for line in difflib.unified_diff(committed, lines, str(args.check), str(args.out), lineterm=""))
            raise SystemExit(f"{args.check} is not what eco/kit_update/banned_cells.py writes now")
        print(f"{args.check} is what the generator writes")

    if args.replacements:
        rows = []
        missing = []
        for name in banned:
            same, inverted, inverters = alternatives(name, library, set(banned))
            choice = nearest(same)
            if choice is None:
                missing.append(name)
            inverter = min(inverters, key=drive).name if inverters else "-"
            rows.append(f"{name} {choice or '-'} same={','.join(sorted(cell.name for cell in same)) or '-'}"
                        f" inverted={','.join(sorted(cell.name for cell in inverted)) or '-'} inverter={inverter}")
            print(f"{name:26s} -> {choice or 'none'}  (complement: {', '.join(sorted(c.name for c in inverted)) or 'none'})")
        args.replacements.write_text("\n".join(rows) + "\n")
        if missing:
            raise SystemExit("no legal cell of the same function for " + " ".join(missing))


if __name__ == "__main__":
    main()
