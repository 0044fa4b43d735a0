import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--focus", help="clip to the cells whose names match this expression")
parser.add_argument("--focus-def", help="DEF in which the focus cells are found, by default the drawn one")
parser.add_argument("--margin", type=float, default=20.0, help="around the focus, in um")
parser.add_argument("--highlight", help="draw the cells whose names match this expression in orange")
args = parser.parse_args()

# POWER STRAPS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
for flag in ("produce_routing", "produce_via_geometry", "produce_pins", "produce_lef_pins", "produce_obstructions",
             "produce_blockages", "produce_labels", "produce_cell_outlines", "produce_regions"):
    setattr(config, flag, False)
config.produce_special_routing = True
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
straps = [layout.find_layer(db.LayerInfo(name)) for name in ("met4", "met5")]
for index in layout.layer_indexes():
    if index not in straps:
        for cell in layout.each_cell():
            cell.shapes(index).clear()
for inst in list(top.each_inst()):
    inst.delete()
layout.cleanup()

# CELLS AND MACROS
# Each placed cell is drawn as its LEF outline. Fill, decap and taps are left out, so that the
# logic stands out from the free sites.
sizes = {}
for lef in args.lef:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
logic = layout.layer(200, 0)
macros = layout.layer(210, 0)
marked = layout.layer(220, 0)
focus = db.DBox()
placed = r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
for name, master, x, y, orient in re.findall(placed, components):
    if re.search(r"__(decap|fill|tapvpwrvgnd)_", master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / units, int(y) / units
    box = db.DBox(left, bottom, left + width, bottom + height)
    if args.focus and not args.focus_def and re.search(args.focus, name):
        focus += box
    if args.highlight and re.search(args.highlight, name):
        top.shapes(marked).insert(box)
    else:
        top.shapes(logic if sizes[master][1] < 20 else macros).insert(box)

if args.focus and args.focus_def:
    other = open(args.focus_def).read()
    other_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", other)[1])
    other_components = other[other.index("\nCOMPONENTS"):other.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(placed, other_components):
        if master in sizes and re.search(args.focus, name):
            width, height = sizes[master]
            left, bottom = int(x) / other_units, int(y) / other_units
            focus += db.DBox(left, bottom, left + width, bottom + height)

# PICTURE
# The view reads the layout from a file of its own.
temp = os.path.splitext(args.out)[0] + ".oas"
layout.write(temp)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(temp, True)
view.clear_layers()
colors = [(logic, 0x5b8fd0), (macros, 0xb8b8b8), (marked, 0xf08000), (straps[0], 0xc03030), (straps[1], 0x208040)]
for index, color in colors:
    info = layout.get_info(index)
    props = lay.LayerProperties()
    props.source = f"{info.layer}/{info.datatype}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
box = top.dbbox()
if args.focus:
    if focus.empty():
        sys.exit(f"picture: no cell matches {args.focus}")
    box = focus.enlarged(args.margin, args.margin)
    view.zoom_box(box)
else:
    view.zoom_fit()
view.save_image(args.out, args.width, int(args.width * box.height() / box.width()))
os.remove(temp)
print(f"picture: {args.out}, cells blue, macros grey, met4 straps red, met5 straps green"
      + (", highlighted cells orange" if args.highlight else ""))
