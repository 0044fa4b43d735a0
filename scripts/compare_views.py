#!/usr/bin/env python3
"""Compare the hand-off views and routed pins of two builds, or a build's timing views with its sign-off."""
import argparse
import fnmatch
import hashlib
import json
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


# LIBERTY TABLES
def parse_numbers(text, path):
    try:
        return [float(value) for value in re.findall(r"[^\s\",\\()]+", text)]
    except ValueError:
        sys.exit(f"unparsed numbers in {path}: {text.strip()[:60]}")


def read_liberty_tables(path):
    """Templates, and for each pin its timing groups with their tables as rows of values."""
    path = Path(path)
    if not path.is_file():
        sys.exit(f"missing Liberty file {path}")
    lines = path.read_text().splitlines()
    if not lines or not any(re.match(r"\s*library\s*\(", line) for line in lines[:5]):
        sys.exit(f"not a Liberty library: {path}")
    templates = {}
    pins = {}
    template = pin = timing = table = None
    pending = ""
    for number, line in enumerate(lines, 1):
        if pending:
            pending += line
            if not pending.rstrip().endswith(";"):
                continue
            line, pending = pending, ""
        words = line.strip()
        match = re.match(r"lu_table_template\((\S+)\)", words)
        if match:
            template = templates.setdefault(match.group(1), {})
            continue
        match = re.match(r"pin\(\"?([^\")]+)\"?\)", words)
        if match:
            pin = pins.setdefault(match.group(1), {"direction": None, "timings": []})
            template = timing = table = None
            continue
        if words.startswith("timing()") and pin is not None:
            timing = {"related": None, "type": "combinational", "tables": {}}
            pin["timings"].append(timing)
            continue
        match = re.match(r"(\w+)\((\w+)\)\s*\{", words)
        if match and timing is not None:
            table = timing["tables"].setdefault(match.group(1), {"template": match.group(2)})
            continue
        match = re.match(r"(index_[12]|values)\s*\((.*)", words)
        if match:
            if not words.endswith(";"):
                pending = line
                continue
            rows = re.findall(r"\"([^\"]*)\"", words)
            if not rows:
                sys.exit(f"{path}:{number}: unparsed table line")
            numbers = [parse_numbers(row, path) for row in rows]
            target = table if table is not None else template
            if target is None:
                continue
            target[match.group(1)] = numbers if match.group(1) == "values" else numbers[0]
            continue
        match = re.match(r"direction\s*:\s*(\w+)", words)
        if match and pin is not None:
            pin["direction"] = match.group(1)
        match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?", words)
        if match and timing is not None:
            timing["related"] = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", words)
        if match and timing is not None:
            timing["type"] = match.group(1)
        if words == "}":
            table = None
    if pending:
        sys.exit(f"{path}: file ends inside a table")
    if not pins:
        sys.exit(f"no pins in {path}")
    for pin in pins.values():
        for timing in pin["timings"]:
            for name, table in timing["tables"].items():
                if "values" not in table:
                    sys.exit(f"{path}: a {timing['type']} table {name} has no values")
                table.setdefault("index_2", templates.get(table["template"], {}).get("index_2"))
    return pins


def at_load(table, load):
    """The first row of a delay table (smallest clock slew), interpolated at the load."""
    row = table["values"][0]
    loads = table.get("index_2")
    if len(row) == 1 or not loads:
        return row[0]
    for low in range(len(loads) - 1):
        if load <= loads[low + 1] or low == len(loads) - 2:
            share = (load - loads[low]) / (loads[low + 1] - loads[low])
            return row[low] + share * (row[low + 1] - row[low])


def first_value(timing, names):
    values = [timing["tables"][name]["values"][0][0] for name in names if name in timing["tables"]]
    if not values:
        sys.exit(f"a {timing['type']} arc to {timing['related']} has none of the tables {names}")
    return values


# SIGN-OFF FACTS
def read_signoff_corner(folder, corner):
    """Port delays, clocks, reference latencies and endpoint slacks of sign-off's functional session."""
    path = Path(folder) / "timing" / "func" / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"missing sign-off session {path}")
    facts = {"period": {}, "uncertainty": {}, "reference": {}, "inputs": {}, "outputs": {}, "ports": {},
             "slacks": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "sdc" and fields[1] == "create_clock":
            facts["period"][fields[3]] = float(fields[5])
        elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
            facts["uncertainty"][(fields[4], fields[2])] = float(fields[3])
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-reference_pin" in fields:
            sides = [side for side in ("-max", "-min") if side in fields]
            clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
            port = fields[-1].split(":", 1)[1]
            target = facts["inputs" if fields[1] == "set_input_delay" else "outputs"]
            for side in sides:
                target[(port, clock, side[1:])] = float(fields[2])
        elif kind == "port":
            facts["ports"][fields[1]] = fields[2]
        elif kind == "reference":
            facts["reference"][fields[1]] = float(fields[3])
        elif kind == "slack":
            if len(fields) < 7:
                sys.exit(f"{path}:{number}: unparsed slack line")
            facts["slacks"].append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    for key in ("period", "reference", "ports", "slacks"):
        if not facts[key]:
            sys.exit(f"{path}: no {key} found")
    return facts


def read_report(folder, def_path):
    path = Path(folder) / "report.json"
    if not path.is_file():
        sys.exit(f"missing sign-off report {path}")
    report = json.loads(path.read_text())
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    recorded = [value for name, value in report["inputs"].items() if Path(name).resolve() == Path(def_path).resolve()]
    if recorded != [digest]:
        sys.exit(f"{path} was not run on {def_path} (sha256 {digest[:8]})")
    return report


# LIBERTY AGAINST SIGN-OFF
def read_view_report(path, clock):
    """Worst setup and hold slack of the clock's group in the views session's own report."""
    if not Path(path).is_file():
        sys.exit(f"missing timing report {path}")
    worst = {}
    side = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(max|min)_delay/(setup|hold) group (.+)$", line.strip())
        if match:
            side = match.group(2) if match.group(3) == clock else None
            continue
        match = re.search(r"\s(-?\d+\.\d+) \((MET|VIOLATED)\)$", line)
        if side and match and side not in worst:
            worst[side] = float(match.group(1))
    if set(worst) != {"setup", "hold"}:
        sys.exit(f"{path}: no setup and hold group of {clock}")
    return worst


def port_slacks(facts):
    """Sign-off's worst slack of each port: paths from an input, checks at an output."""
    slacks = {}
    for _, check, slack, end, start in facts["slacks"]:
        if check in ("setup", "hold") and facts["ports"].get(start) == "input":
            key = ("input", check, start)
        elif check in ("output setup", "output hold"):
            key = ("output", check.split()[1], end)
        else:
            continue
        slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def model_port_slacks(pins, facts, clock, loads):
    """Each port's slack as a top level at sign-off's port budgets would read it from the model."""
    period = facts["period"][clock]
    latency = facts["reference"][clock]
    setup_margin = facts["uncertainty"].get((clock, "-setup"), 0.0)
    hold_margin = facts["uncertainty"].get((clock, "-hold"), 0.0)
    slacks = {}
    for port, pin in pins.items():
        for timing in pin["timings"]:
            if timing["related"] != clock:
                continue
            if timing["type"] == "setup_rising" and (port, clock, "max") in facts["inputs"]:
                arc = max(first_value(timing, ("rise_constraint", "fall_constraint")))
                budget = period - setup_margin - latency - facts["inputs"][(port, clock, "max")]
                slacks[("input", "setup", port)] = (budget - arc, arc)
            elif timing["type"] == "hold_rising" and (port, clock, "min") in facts["inputs"]:
                arc = max(first_value(timing, ("rise_constraint", "fall_constraint")))
                budget = latency + facts["inputs"][(port, clock, "min")] - hold_margin
                slacks[("input", "hold", port)] = (budget - arc, arc)
            elif timing["type"] == "rising_edge" and (port, clock, "max") in facts["outputs"]:
                tables = [timing["tables"][name] for name in ("cell_rise", "cell_fall") if name in timing["tables"]]
                if not tables:
                    sys.exit(f"the clock-to-output arc of {port} has no delay table")
                late = max(at_load(table, loads[port]) for table in tables)
                early = min(at_load(table, loads[port]) for table in tables)
                required = period + latency - facts["outputs"][(port, clock, "max")] - setup_margin
                slacks[("output", "setup", port)] = (required - late, late)
                if (port, clock, "min") in facts["outputs"]:
                    earliest = latency - facts["outputs"][(port, clock, "min")] + hold_margin
                    slacks[("output", "hold", port)] = (early - earliest, early)
    return slacks


def compare_signoff(name, views, signoff, def_path, corners, clock):
    report = read_report(signoff, def_path)
    figures = report["figures"]
    rows = []
    for corner in corners:
        pins = read_liberty_tables(Path(views) / f"wren_dce_{corner}.lib")
        facts = read_signoff_corner(signoff, corner)
        own = read_view_report(Path(views) / f"wren_dce_{corner}.txt", clock)
        loads = read_loads(Path(views) / "wren_dce_func_views.sdc", pins)
        keys = {side: f"{side}_slack_func_{corner}_ns" for side in ("setup", "hold")}
        for key in keys.values():
            if key not in figures:
                sys.exit(f"{signoff}/report.json has no {key}")
        if clock not in facts["period"] or clock not in facts["reference"]:
            sys.exit(f"{signoff} {corner}: no period or reference latency of {clock}")

        periods = [value for timing in pins.get(clock, {"timings": []})["timings"]
                   if timing["type"] == "minimum_period"
                   for value in first_value(timing, ("rise_constraint", "fall_constraint"))]
        if not periods:
            sys.exit(f"{views} {corner}: no minimum_period on {clock}")
        minimum_period = max(periods)
        paths = {item["name"]: item["text"] for item in report["checks"].get("slack", {}).get("items", [])}
        starts = {}
        for side in ("setup", "hold"):
            match = re.search(r"\), (\S+) to ", paths.get(f"{side}/func/{corner}", ""))
            starts[side] = f"sign-off's worst from {match.group(1)}" if match else ""
        rows.append((name, corner, "setup", f"min period {minimum_period:.3f}",
                     facts["period"][clock] - minimum_period, own["setup"], figures[keys["setup"]], starts["setup"]))
        rows.append((name, corner, "hold", "-", None, own["hold"], figures[keys["hold"]], starts["hold"]))

        model = model_port_slacks(pins, facts, clock, loads)
        measured = port_slacks(facts)
        for direction, check in (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")):
            shared = sorted(port for kind, side, port in model if (kind, side) == (direction, check)
                            and (kind, side, port) in measured)
            if not shared:
                sys.exit(f"{name} {corner}: no {direction} {check} of a {clock} port in both the model and sign-off")
            worst = min(shared, key=lambda port: model[(direction, check, port)][0])
            spread = max(shared, key=lambda port: abs(model[(direction, check, port)][0]
                                                       - measured[(direction, check, port)]))
            largest = model[(direction, check, spread)][0] - measured[(direction, check, spread)]
            value, arc = model[(direction, check, worst)]
            rows.append((name, corner, f"{direction} {check}", f"{worst} {arc:+.3f}", value, None,
                         measured[(direction, check, worst)],
                         f"{len(shared)} ports, largest {largest:+.3f} at {spread}"))
    return rows


def read_loads(path, pins):
    """Output loads of the constraints that the models were written from."""
    loads = {}
    outputs = [port for port, pin in pins.items() if pin["direction"] == "output"]
    if not Path(path).is_file():
        sys.exit(f"missing constraints {path}")
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set_load\s+([\d.]+)\s+\[(all_outputs|get_ports\s+([^\]]+))\]", line)
        if match:
            pattern = match.group(3)
            for port in outputs:
                if pattern is None or any(fnmatch.fnmatchcase(port, one) for one in pattern.strip("{} ").split()):
                    loads[port] = float(match.group(1))
    missing = [port for port in outputs if port not in loads]
    if missing:
        sys.exit(f"{path}: no set_load for {missing[:4]}")
    return loads


def print_signoff_rows(rows):
    print(f"{'build':<9} {'corner':<13} {'figure':<13} {'model arc (ns)':<30} {'model':>7} {'views':>7} "
          f"{'sign-off':>8} {'diff':>7}  ports")
    for name, corner, figure, arc, model, own, signoff, ports in rows:
        model_text = f"{model:+.3f}" if model is not None else "-"
        own_text = f"{own:+.3f}" if own is not None else "-"
        difference = f"{model - signoff:+.3f}" if model is not None else "-"
        print(f"{name:<9} {corner:<13} {figure:<13} {arc:<30} {model_text:>7} {own_text:>7} {signoff:>+8.3f} "
              f"{difference:>7}  {ports}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", nargs="?", help="views folder of the first build")
    parser.add_argument("second", nargs="?", help="views folder of the second build")
    parser.add_argument("--def", dest="defs", nargs=2, help="routed DEF of each build")
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
    parser.add_argument("--signoff", nargs=4, action="append", metavar=("NAME", "VIEWS", "SIGNOFF", "DEF"),
                        help="a build's views folder against its sign-off folder, which must have run on DEF")
    parser.add_argument("--clock", default="clk", help="clock of the compared arcs")
    arguments = parser.parse_args()

    if arguments.signoff:
        rows = []
        for name, views, signoff, def_path in arguments.signoff:
            rows += compare_signoff(name, views, signoff, def_path, arguments.corners, arguments.clock)
        print_signoff_rows(rows)
        return
    if not (arguments.first and arguments.second and arguments.defs):
        parser.error("two views folders and --def, or --signoff")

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
