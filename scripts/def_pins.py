"""Write the die area and the signal pins of a placed DEF as Tcl lists, in database units."""
import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
if not die:
    sys.exit("no DIEAREA in " + sys.argv[1])
pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
if not pins_section:
    sys.exit("no PINS section in " + sys.argv[1])

pins = []
for entry in pins_section.group(1).split(";"):
    if "+ SPECIAL" in entry or not entry.strip():
        continue
    name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
    layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not name or len(layers) != 1 or not place or place.group(4) != "N":
        sys.exit("pin entry not understood: " + " ".join(entry.split()))
    layer, x0, y0, x1, y1 = layers[0]
    x, y = int(place.group(2)), int(place.group(3))
    pins.append("{%s %s %d %d %d %d}" % (name.group(1).replace("\\", ""), layer,
                                         x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
if not pins:
    sys.exit("no signal pin in " + sys.argv[1])

print("set drop_in_units %d" % units)
print("set drop_in_die {%s}" % " ".join(die.groups()))
print("set drop_in_pins {\n    %s\n}" % "\n    ".join(pins))
