#!/usr/bin/env python3
"""Write the flow's Liberty files of each corner without the banned cells, and the layout tool's lists of them."""

import argparse
from pathlib import Path

import liberty
from banned_cells import read_corners


def read_banned(path):
    names = [line.split()[0] for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not names:
        raise SystemExit(f"{path} lists no cell")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", required=True, help="lines 'CORNER PATH' of the flow's Liberty files")
    parser.add_argument("--banned", required=True)
    parser.add_argument("--out-dir", type=Path, required=True)
    args = parser.parse_args()

    banned = set(read_banned(args.banned))
    lib_dir = args.out_dir / "lib"
    lib_dir.mkdir(parents=True, exist_ok=True)
    corner_files = {}
    removed = {}
    for corner, paths in read_corners(args.libs).items():
        for path in paths:
            text = liberty.read_text(path)
            cells = liberty.cells(text)
            if not any(cell.parts for cell in cells):
                # macros hold no kit cell and are read as installed
                corner_files.setdefault(corner, []).append(path)
                continue
            kept = []
            position = 0
            for cell in cells:
                if cell.name in banned:
                    kept.append(text[position:cell.start])
                    position = cell.end
                    removed.setdefault(corner, []).append(cell.name)
            kept.append(text[position:])
            target = lib_dir / path.name
            comment = f"/* {path.name} without the cells that eco/kit_update/banned_cells.txt bans, written by eco/kit_update/update_liberty.py */\n"
            liberty.write_text(target, comment + "".join(kept))
            corner_files.setdefault(corner, []).append(target.absolute())
            print(f"{corner} {path.name}: {len(cells)} cells, {len(cells) - len(liberty.cells(''.join(kept)))} removed")

    for corner in corner_files:
        missing = banned - set(removed.get(corner, []))
        if missing:
            raise SystemExit(f"{corner}: banned cells not found in the flow's Liberty: {' '.join(sorted(missing))}")
        print(f"{corner}: {len(removed[corner])} banned cells removed")

    with open(args.out_dir / "libs.tcl", "w") as out:
        out.write("# written by eco/kit_update/update_liberty.py\n")
        for corner, paths in corner_files.items():
            out.write(f"set kit_update_libs({corner}) {{\n" + "".join(f"  {path}\n" for path in paths) + "}\n")
        out.write("set kit_update_banned {\n" + "".join(f"  {name}\n" for name in sorted(banned)) + "}\n")


if __name__ == "__main__":
    main()
