import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DESIGN
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
# LEF paths would count from the DEF's folder, and a macro that is not found loses its pins.
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The abstracts from the LEF files are emptied and take the drawn cells from the GDS files. The
# reader's via cells keep their shapes.
abstracts = {cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")}
for name in abstracts:
    layout.cell(name).clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds in args.gds:
    layout.read(gds, merge)
empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
if empty:
    sys.exit(f"gds: no layout for {', '.join(empty)}")

# Library cells that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# PIN SHAPES
# The block's pins are drawn on datatype 16 only, and the wires of the level above can stop short
# of them unless they are metal (datatype 20) too.
for info in list(layout.layer_infos()):
    if info.datatype != 16:
        continue
    pins = layout.layer(info)
    metal = layout.layer(info.layer, 20)
    top.shapes(metal).insert(top.shapes(pins))

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    sys.exit(f"gds: several top cells: {', '.join(tops)}")

layout.write(args.out)
print(f"gds: {args.out}, top {top.name}, {len(abstracts)} cells from the libraries")
