#!/usr/bin/env python3
"""Compare the hand-off views and routed pins of two builds of the block."""
import argparse
import re
import sys
from pathlib import Path


# LEF
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obstruction = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            macro["size"] = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"shapes": [], "attributes": []}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shape = (layer, tuple(words[1:5]))
            if pin:
                macro["pins"][pin]["shapes"].append(shape)
            elif in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(shape[1])
        elif pin and words[0] in ("DIRECTION", "USE", "SHAPE"):
            macro["pins"][pin]["attributes"].append(" ".join(words[:2]))
        elif pin and words[0].startswith("ANTENNA"):
            macro["pins"][pin]["attributes"].append(" ".join(words))
    return macro


def compare_lef(first, second):
    lines = []
    if first["size"] != second["size"]:
        lines.append(f"size {first['size']} against {second['size']}")
    names = sorted(set(first["pins"]) | set(second["pins"]))
    missing = [name for name in names if name not in first["pins"] or name not in second["pins"]]
    moved = [name for name in names if name not in missing
             and sorted(first["pins"][name]["shapes"]) != sorted(second["pins"][name]["shapes"])]
    changed = [name for name in names if name not in missing
               and first["pins"][name]["attributes"] != second["pins"][name]["attributes"]]
    lines.append(f"pins {len(names)}: {len(missing)} only in one view, {len(moved)} with other shapes, "
                 f"{len(changed)} with other direction, use or antenna figures")
    for name in changed[:8]:
        ours = set(first["pins"][name]["attributes"])
        theirs = set(second["pins"][name]["attributes"])
        lines.append(f"  {name}: {sorted(ours - theirs)} against {sorted(theirs - ours)}")
    for layer in sorted(set(first["obstructions"]) | set(second["obstructions"])):
        ours = sorted(first["obstructions"].get(layer, []))
        theirs = sorted(second["obstructions"].get(layer, []))
        state = "same" if ours == theirs else "differ"
        lines.append(f"obstruction {layer}: {len(ours)} and {len(theirs)} rectangles, {state}")
    return lines


# DEF PINS
def read_def_pins(path):
    text = Path(path).read_text()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"no PINS section in {path}")
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if name:
            pins[name.group(1)] = " ".join(entry.split()[2:])
    return pins


def compare_pins(first, second):
    names = sorted(set(first) | set(second))
    same = sum(1 for name in names if first.get(name) == second.get(name))
    lines = [f"routed DEF pins {len(names)}: {same} identical in net, direction, use, layer, shape and place"]
    for name in [name for name in names if first.get(name) != second.get(name)][:8]:
        lines.append(f"  {name}: {first.get(name)} against {second.get(name)}")
    return lines


# LIBERTY
def read_liberty(path):
    arcs = {}
    pin = None
    related = None
    kind = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*pin\s*\(\"?([^\")]+)\"?\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)\"?", line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*\"?([^\";]+)\"?", line)
        if match:
            kind = match.group(1)
        match = re.match(r"\s*values\s*\((.*)", line)
        if match and pin and related:
            numbers = [float(value) for value in re.findall(r"-?\d+\.\d+(?:e-?\d+)?", match.group(1))]
            if numbers:
                key = (pin, related, kind or "combinational")
                arcs.setdefault(key, []).extend(numbers)
    return arcs


def compare_liberty(first, second, corner):
    lines = []
    shared = sorted(set(first) & set(second))
    only = len(set(first) ^ set(second))
    for kind in sorted({key[2] for key in shared}):
        keys = [key for key in shared if key[2] == kind]
        ours = [max(first[key]) for key in keys]
        theirs = [max(second[key]) for key in keys]
        shift = [b - a for a, b in zip(ours, theirs)]
        lines.append(f"{corner} {kind}: {len(keys)} arcs, worst value {max(ours):.3f} against {max(theirs):.3f} ns, "
                     f"change per arc {min(shift):+.3f} to {max(shift):+.3f} ns")
    lines.append(f"{corner}: {only} arcs only in one view")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="views folder of the first build")
    parser.add_argument("second", help="views folder of the second build")
    parser.add_argument("--def", dest="defs", nargs=2, required=True, help="routed DEF of each build")
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
    arguments = parser.parse_args()

    first = Path(arguments.first)
    second = Path(arguments.second)
    lines = []
    lines += compare_lef(read_lef(first / "wren_dce.lef"), read_lef(second / "wren_dce.lef"))
    lines += compare_pins(read_def_pins(arguments.defs[0]), read_def_pins(arguments.defs[1]))
    for corner in arguments.corners:
        name = f"wren_dce_{corner}.lib"
        lines += compare_liberty(read_liberty(first / name), read_liberty(second / name), corner)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
