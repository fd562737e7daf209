import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the kit's cell layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", default=[], help="cell layouts")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
# Paths in the technology file count from the DEF's folder, so every LEF is given here in full.
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# the cells' own layouts replace their LEF abstracts
gds_cells = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    gds_cells.update(cell.name for cell in library.each_cell())

library_cells = [cell.name for cell in layout.each_cell() if "_ASAP7_75t_" in cell.name]
missing = sorted(name for name in library_cells if name not in gds_cells)
for cell in layout.each_cell():
    if cell.name in gds_cells:
        cell.clear()

for path in args.gds:
    layout.read(path)

# the libraries' other cells come in as top cells of their own
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# every kit cell needs its layout, and the macros keep their LEF view
abstracts = sorted(cell.name for cell in layout.each_cell()
                   if cell.name not in gds_cells and "_ASAP7_75t_" not in cell.name and cell.cell_index() != top.cell_index()
                   and cell.parent_cells() and not cell.child_cells() and cell.name.startswith("fake"))
print("kept as LEF abstracts: " + " ".join(abstracts))
if missing:
    print("cells without a layout: " + " ".join(missing), file=sys.stderr)
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()), file=sys.stderr)
    sys.exit(1)

layout.write(args.out)
print(f"wrote {args.out}: top {top.name}, {layout.cells()} cells")
