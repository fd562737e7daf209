#!/usr/bin/env python3
"""List the cells that the kit update bans, with the nearest legal replacement of each."""

import argparse
import gzip
import re
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
NAME = re.compile(r'^(?P<base>[A-Z0-9]+?)(?P<drive>x\d+(p\d+)?|xp\d+)_(?P<kit>ASAP7_75t)_(?P<vt>\w+)$')


def read_cells(path):
    """Cell name to its input pin names, from one Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    cell = pin = None
    with opener(path, "rt") as text:
        for line in text:
            match = CELL.match(line)
            if match:
                cell = match.group(1)
                cells[cell] = []
                continue
            match = PIN.match(line)
            if match and cell:
                pin = match.group(1)
                continue
            match = DIRECTION.match(line)
            if match and cell and pin and match.group(1) == "input":
                cells[cell].append(pin)
                pin = None
    return cells


def drive_strength(drive):
    """x1 is 1.0, xp5 is 0.5, x1p5 is 1.5."""
    if drive.startswith("xp"):
        return float("0." + drive[2:])
    return float(drive[1:].replace("p", "."))


# x1 drive of every scan flop and of every three- and four-input AOI and OAI gate, in all flavours
def is_banned(name, inputs):
    parts = NAME.match(name)
    if not parts or parts.group("drive") != "x1":
        return False
    base = parts.group("base")
    if base.startswith("SDF"):
        return True
    return base.startswith(("AOI", "OAI")) and len(inputs) in (3, 4)


def replacement(name, cells):
    """The nearest legal cell of the same function and flavour: the strongest
    weaker drive, else the weakest stronger one."""
    parts = NAME.match(name)
    base, vt = parts.group("base"), parts.group("vt")
    options = []
    for other, inputs in cells.items():
        match = NAME.match(other)
        if not match or other == name or is_banned(other, inputs):
            continue
        if match.group("base") == base and match.group("vt") == vt and inputs == cells[name]:
            options.append((drive_strength(match.group("drive")), other))
    weaker = sorted(option for option in options if option[0] < 1.0)
    stronger = sorted(option for option in options if option[0] > 1.0)
    if weaker:
        return weaker[-1][1]
    if stronger:
        return stronger[0][1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", type=Path, default=Path("/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    cells = {}
    for path in sorted(args.lib_dir.glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        cells.update(read_cells(path))

    banned = sorted(name for name, inputs in cells.items() if is_banned(name, inputs))
    if not banned:
        raise SystemExit("no banned cell found in " + str(args.lib_dir))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    missing = []
    with open(args.out, "w") as table:
        for name in banned:
            legal = replacement(name, cells)
            if legal is None:
                missing.append(name)
            table.write(f"{name} {legal or '-'}\n")
            print(f"{name:28s} {len(cells[name])} inputs  ->  {legal or 'none: restructure'}")
    print(f"{len(banned)} banned cells written to {args.out}")
    if missing:
        raise SystemExit("no replacement for " + " ".join(missing))


if __name__ == "__main__":
    main()
