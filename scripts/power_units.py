import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off power run")
parser.add_argument("--report", required=True, help="report.json of the same run")
parser.add_argument("--limits", required=True, help="limits file with the power of each macro ([power] macro_mw)")
parser.add_argument("--netlist", required=True, help="routed netlist that the run read")
parser.add_argument("--liberty", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--table", required=True, help="power by unit (TSV)")
parser.add_argument("--nets", required=True, help="power of the layout buffers by buffered net (TSV)")
parser.add_argument("--cells", help="unit of every instance (TSV)")
parser.add_argument("--tolerance", type=float, default=0.01, help="mW")
args = parser.parse_args()


def fail(message):
    sys.exit(f"power_units: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# POWER TABLE
# Unreadable lines are collected and reported together with the instances that the netlist lacks.
rows = {}
problems = []
lines = read(args.power).splitlines()
header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
if not lines or lines[0].split("\t") != header:
    fail(f"{args.power}:1: the header is not {' '.join(header)}")
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    try:
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise ValueError
        values = [float(field) for field in fields[2:]]
        if not all(math.isfinite(value) for value in values):
            raise ValueError
    except ValueError:
        problems.append(f"{args.power}:{number}: cannot parse {line[:80]!r}")
        continue
    if fields[0] in rows:
        problems.append(f"{args.power}:{number}: {fields[0]} is listed twice")
    rows[fields[0]] = (fields[1], values)
if not rows:
    fail(f"{args.power}: no instances")

figures = {}
try:
    report = json.loads(read(args.report))["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"):
        figures[key] = float(report[key])
    clock_figure = float(report["clock_power_mw"])
    if "cell_area_um2" in report:
        figures["cell_area_um2"] = float(report["cell_area_um2"])
except (ValueError, KeyError, TypeError) as error:
    fail(f"{args.report}: no figure {error}")

# Sign-off adds the power that the limits state for each macro to the total alone, outside the
# table and outside the internal, switching and leakage figures.
try:
    stated = tomllib.loads(read(args.limits)).get("power", {}).get("macro_mw", {})
    stated = {cell: float(value) for cell, value in stated.items()}
except (tomllib.TOMLDecodeError, AttributeError, TypeError, ValueError) as error:
    fail(f"{args.limits}: cannot read [power] macro_mw ({error})")

# CELL LIBRARY
directions = defaultdict(dict)
blocks = set()
sizes = {}
for path in args.lef:
    macro = pin = None
    for line in read(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro, pin = words[1], None
        elif len(words) >= 4 and words[0] == "SIZE" and macro and pin is None and words[2] == "BY":
            sizes[macro] = float(words[1]) * float(words[3])
        elif len(words) >= 2 and words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
            blocks.add(macro)
        elif len(words) >= 2 and words[0] == "PIN" and macro:
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1].lower()
            directions[macro].setdefault(pin.split("[")[0], words[1].lower())

liberty = read(args.liberty)
sequential = set()
groups = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', liberty)]
for index, (start, cell) in enumerate(groups):
    body = liberty[start:groups[index + 1][0] if index + 1 < len(groups) else len(liberty)]
    if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", body):
        sequential.add(cell)
if not sequential:
    fail(f"{args.liberty}: no sequential cells found")

# NETLIST
source = read(args.netlist)
source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
source = re.sub(r"//[^\n]*", "", source)
token_pattern = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|[.(){},]")
identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
ports = {}
cells = {}
pins = {}
for statement in source.split(";"):
    statement = statement.strip()
    declaration = re.match(rf"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*({identifier}(?:\s*,\s*{identifier})*)$", statement, re.S)
    if declaration:
        if declaration.group(1) == "wire":
            continue
        for name in re.split(r"\s*,\s*", declaration.group(4).strip()):
            name = name.replace("\\", "")
            if declaration.group(2) is None:
                ports[name] = declaration.group(1)
            else:
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = declaration.group(1)
        continue
    instance = re.match(rf"([A-Za-z_][\w$]*)\s+({identifier})\s*\((.*)\)$", statement, re.S)
    if not instance or instance.group(1) in ("module", "assign"):
        if statement and not statement.startswith(("module", "endmodule")):
            fail(f"{args.netlist}: cannot parse the statement {statement[:80]!r}")
        continue
    cell, name = instance.group(1), instance.group(2).replace("\\", "")
    connections = []
    tokens = token_pattern.findall(instance.group(3)) + [None]
    position = 0
    while tokens[position] is not None:
        if tokens[position] != "." or tokens[position + 1] is None or tokens[position + 2] != "(":
            fail(f"{args.netlist}: cannot parse the connections of {name}")
        pin = tokens[position + 1]
        position += 3
        depth = 0
        while tokens[position] != ")" or depth:
            token = tokens[position]
            if token is None:
                fail(f"{args.netlist}: cannot parse the connections of {name}")
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            elif token != "," and not re.match(r"\d+'", token):
                connections.append((pin, re.sub(r"\s+", "", token.replace("\\", ""))))
            position += 1
        position += 1
        if tokens[position] == ",":
            position += 1
    cells[name] = cell
    pins[name] = connections

# CONNECTIVITY
drivers = {}
loads = defaultdict(list)
inputs = defaultdict(list)
outputs = defaultdict(list)
for port, direction in ports.items():
    if direction == "input":
        drivers[port] = (None, port)
for name, connections in pins.items():
    cell = cells[name]
    if cell not in directions:
        fail(f"{args.netlist}: no pin directions for the cell {cell} of {name}")
    for pin, net in connections:
        direction = directions[cell].get(pin)
        if direction is None:
            fail(f"{args.netlist}: the cell {cell} has no pin {pin} ({name})")
        if direction == "output":
            if net in drivers:
                fail(f"{args.netlist}: net {net} has two drivers")
            drivers[net] = (name, pin)
            outputs[name].append(net)
        else:
            loads[net].append((name, pin))
            inputs[name].append((pin, net))

missing = sorted(set(rows) - set(cells))
if missing:
    problems.append(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
extra = sorted(set(cells) - set(rows))
if extra:
    problems.append(f"{len(extra)} instances of the netlist are not in the power table, such as {extra[0]}")
for name, (cell, values) in rows.items():
    if name in cells and cells[name] != cell:
        problems.append(f"{name} is a {cell} in the power table and a {cells[name]} in the netlist")
if problems:
    for problem in problems[:-1]:
        print(f"power_units: {problem}", file=sys.stderr)
    fail(problems[-1])

# UNITS BY NAME
TAP_CLASSES = ["multipliers", "product registers", "update datapath", "tap registers"]
UNITS = [
    "alignment buffers",
    "macros",
    "macros, stated power",
    "scheduler",
    *(f"tap cells: {name}" for name in TAP_CLASSES),
    "delay lines",
    "adder trees",
    "combiner and rest of u_fir",
    "start phase",
    "derotator",
    "slicer",
    "phase detector",
    "loop filter",
    "NCO",
    "rest of u_carrier",
    "error unit",
    "monitors",
    "sequencer",
    "output unit",
    "register file",
    "APB bridge",
    "synchronizers",
    "top-level logic",
    "clock tree buffers",
    "clock gates",
    "fill, tap and decap",
    "antenna diodes",
]
HIERARCHY = [
    (r"u_align[01]\.", "alignment buffers"),
    (r"u_sched\.", "scheduler"),
    (r"u_fir\.g_line\[\d+\]\.", "delay lines"),
    (r"u_fir\.u_tree[01]\.", "adder trees"),
    (r"u_fir\.", "combiner and rest of u_fir"),
    (r"u_start\.", "start phase"),
    (r"u_carrier\.u_derotator\.", "derotator"),
    (r"u_carrier\.u_slicer\.", "slicer"),
    (r"u_carrier\.u_phase_detector\.", "phase detector"),
    (r"u_carrier\.u_loop_filter\.", "loop filter"),
    (r"u_carrier\.u_nco\.", "NCO"),
    (r"u_carrier\.", "rest of u_carrier"),
    (r"u_error\.", "error unit"),
    (r"u_monitor\.", "monitors"),
    (r"u_seq\.", "sequencer"),
    (r"u_out\.", "output unit"),
    (r"u_regs\.", "register file"),
    (r"u_apb\.", "APB bridge"),
]
ADDED = re.compile(r"(rebuffer|remap|load_slew|max_cap|hold|antbuf|antload|input|output|split|clone|wire|\w+_port_buffer)\d+$")
TAP = re.compile(r"(u_fir\.g_tap\[\d+\]\.u_tap)\.")
REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|bufinv|bufbuf|dlygate\w*|clkdlybuf\w*)_\d+$")

unit = {}
added = set()
tap_cells = defaultdict(list)
for name, cell in cells.items():
    if cell in blocks:
        unit[name] = "macros"
    elif re.search(r"__(fill|decap|tapvpwrvgnd)_\d+$", cell):
        unit[name] = "fill, tap and decap"
    elif re.search(r"__diode_\d+$", cell):
        unit[name] = "antenna diodes"
    elif name.startswith("clkbuf_") or re.search(r"\.u_macro_clock_(drive|delay)\d*$", name):
        unit[name] = "clock tree buffers"
    elif TAP.match(name):
        tap_cells[TAP.match(name).group(1)].append(name)
    elif re.search(r"\.u_cell$", name) and cell in sequential:
        unit[name] = "clock gates"
    elif re.search(r"(^|\.)u_\w*(_sync|_reset)\.", name):
        unit[name] = "synchronizers"
    elif re.fullmatch(r"_\d+_", name):
        unit[name] = "top-level logic"
    elif ADDED.match(name):
        added.add(name)
    else:
        for pattern, label in HIERARCHY:
            if re.match(pattern, name):
                unit[name] = label
                break
        else:
            fail(f"instance {name} ({cell}) cannot be placed in a unit")

# TAP CELL CONES
# The tap cells are flat after synthesis, and synthesis shares a few gates between them, so their
# cells are split by the register inputs that they reach. A cone runs back through the cells of the
# tap cells and the cells that layout added, and stops at registers, clock gates, ports and cells
# of other units.
def cone(start):
    members = set()
    stack = [start]
    seen = {start}
    while stack:
        source = drivers.get(stack.pop())
        if source is None or source[0] is None:
            continue
        name = source[0]
        if cells[name] in sequential or (name not in added and not TAP.match(name)):
            continue
        members.add(name)
        for pin, net in inputs[name]:
            if net not in seen:
                seen.add(net)
                stack.append(net)
    return members


REGISTER = re.compile(r"\.(product[01]|wr|wi)\[\d+\]")
DATA_PINS = ("D", "DE")
feeds = {}
starts = []
for prefix, names in sorted(tap_cells.items()):
    found = Counter()
    for name in names:
        register = REGISTER.search(name)
        if register and cells[name] in sequential:
            kind = "product registers" if register.group(1).startswith("product") else "tap registers"
            data = "multipliers" if kind == "product registers" else "update datapath"
            unit[name] = f"tap cells: {kind}"
            feeds[name] = f"tap cells: {data}"
            starts += [(data, net) for pin, net in inputs[name] if pin in DATA_PINS]
            found[kind] += 1
        elif re.search(r"\.u_gate_(real|imag)\.", name):
            unit[name] = "tap cells: tap registers"
            if cells[name] in sequential:
                starts += [("tap registers", net) for pin, net in inputs[name] if pin == "GATE"]
                found["clock gates"] += 1
    if found["product registers"] != 44 or found["tap registers"] != 40 or found["clock gates"] != 2:
        fail(f"{prefix} has {found['product registers']} product register bits, {found['tap registers']} "
             f"tap register bits and {found['clock gates']} clock gates (expected 44, 40 and 2)")

reached = defaultdict(Counter)
for kind, net in starts:
    for member in cone(net):
        reached[member][kind] += 1

# A gate in more than one cone goes to the cone of which it reaches the most register inputs, and a
# tie goes to the earlier class in the slot. A gate in no cone feeds other units only.
shared = {}
loose = set()
tap_cells_all = [name for names in tap_cells.values() for name in names]
for name in tap_cells_all:
    if name in unit:
        continue
    if not reached[name]:
        loose.add(name)
        continue
    if len(reached[name]) > 1:
        shared[name] = reached[name]
    kind = max(TAP_CLASSES, key=lambda label: (reached[name][label], -TAP_CLASSES.index(label)))
    unit[name] = f"tap cells: {kind}"

# CELLS ADDED BY LAYOUT
# A buffer or inverter goes to the unit of the first cell in front of it that layout did not add.
# Layout also rebuilt cones of logic into new gates (remap*), which stand for logic of the unit
# that they feed, and these go to the unit of the first cells behind them that layout did not add.
# A register input counts as the logic in front of that register.
def repeater(name):
    return bool(REPEATER.search(cells[name])) and len(inputs[name]) == 1 and len(outputs[name]) <= 1


buffers = {name for name in added if repeater(name)}
rebuilt = added - buffers
pending = added | loose


def load_unit(name, pin):
    if name in feeds and pin in DATA_PINS:
        return feeds[name]
    return unit[name]


def forward(name):
    votes = Counter()
    stack = [name]
    seen = {name}
    while stack:
        for net in outputs[stack.pop()]:
            for load, pin in loads[net]:
                if load in pending:
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
                else:
                    votes[load_unit(load, pin)] += 1
    return votes


split_votes = {}
for name in sorted(rebuilt | loose):
    votes = forward(name)
    if not votes:
        fail(f"{name} ({cells[name]}) drives no cell of any unit")
    if len(votes) > 1:
        split_votes[name] = votes
    unit[name] = max(votes, key=lambda label: (votes[label], -UNITS.index(label)))
pending = set(buffers)

roots = {}
for name in sorted(buffers):
    current = name
    while True:
        net = inputs[current][0][1]
        source = drivers.get(net)
        if source is None:
            fail(f"the input net {net} of {current} has no driver")
        if source[0] is None or source[0] not in buffers:
            break
        current = source[0]
    roots[name] = (net, *source)
    if source[0] is not None:
        unit[name] = unit[source[0]]

# Buffers on an input port go to the unit that the port feeds.
for name in sorted(buffers):
    if roots[name][1] is None:
        votes = forward(name)
        if not votes:
            fail(f"{name} ({cells[name]}) on the port {roots[name][2]} drives no cell of any unit")
        unit[name] = max(votes, key=lambda label: (votes[label], -UNITS.index(label)))

unplaced = sorted(set(cells) - set(unit))
if unplaced:
    fail(f"{len(unplaced)} instances cannot be placed in a unit, such as {unplaced[0]}")

# SUMS
COLUMNS = ["instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
           "buffers", "buffers_mw", "rebuilt", "rebuilt_mw", "area_um2"]
sums = {label: dict.fromkeys(COLUMNS, 0.0) for label in UNITS}
macro_count = 0
macro_mw = 0.0
stated_mw = 0.0
# Cell area counts standard cells without fill, decap and tap cells, as sign-off's cell_area_um2.
FILLERS = re.compile(r"__(fill|decap|tapvpwrvgnd)")
missing_sizes = sorted({cell for cell, _ in rows.values() if cell not in sizes})
if missing_sizes:
    fail(f"{len(missing_sizes)} cells have no SIZE in the LEF files, such as {missing_sizes[0]}")
for name, (cell, (internal, switching, leakage, total)) in rows.items():
    row = sums[unit[name]]
    row["instances"] += 1
    if cell not in blocks and not FILLERS.search(cell):
        row["area_um2"] += sizes[cell]
    row["internal_mw"] += internal * 1e3
    row["switching_mw"] += switching * 1e3
    row["leakage_mw"] += leakage * 1e3
    row["total_mw"] += total * 1e3
    if name in buffers:
        row["buffers"] += 1
        row["buffers_mw"] += total * 1e3
    elif name in rebuilt:
        row["rebuilt"] += 1
        row["rebuilt_mw"] += total * 1e3
    if cell in blocks:
        macro_count += 1
        macro_mw += total * 1e3
        stated_mw += stated.get(cell, 0.0)
sums["macros, stated power"]["total_mw"] = stated_mw
totals = {column: sum(sums[label][column] for label in UNITS) for column in COLUMNS}
table_mw = sum(values[3] for cell, values in rows.values()) * 1e3

# CHECKS
checks = [
    ("units against the table", totals["total_mw"], table_mw + stated_mw, "the table and stated macro power"),
    ("total", totals["total_mw"], figures["power_mw"], "sign-off's power_mw"),
    ("internal", totals["internal_mw"], figures["internal_power_mw"], "sign-off's internal_power_mw"),
    ("switching", totals["switching_mw"], figures["switching_power_mw"], "sign-off's switching_power_mw"),
    ("leakage", totals["leakage_mw"], figures["leakage_power_mw"], "sign-off's leakage_power_mw"),
    ("macros", macro_mw + stated_mw, figures["macro_power_mw"], "sign-off's macro_power_mw"),
]
failures = [f"{label} is {value:.4f} mW by unit against {expected:.4f} mW in {source}"
            for label, value, expected, source in checks if abs(value - expected) > args.tolerance]
if "cell_area_um2" not in figures:
    failures.append("sign-off's report has no cell_area_um2")
elif abs(totals["area_um2"] - figures["cell_area_um2"]) > 0.5 + 1e-5 * figures["cell_area_um2"]:
    failures.append(f"cell area is {totals['area_um2']:.1f} um2 by unit against {figures['cell_area_um2']:.1f} um2 "
                    f"in sign-off's cell_area_um2")

# BUFFERED NETS
sinks = defaultdict(Counter)
for name in buffers:
    for net in outputs[name]:
        for load, pin in loads[net]:
            if load not in buffers:
                sinks[roots[name][0]][load_unit(load, pin)] += 1
trees = defaultdict(lambda: {"count": 0, "mw": 0.0})
for name in buffers:
    trees[roots[name]]["count"] += 1
    trees[roots[name]]["mw"] += rows[name][1][3] * 1e3
ranked = sorted(trees.items(), key=lambda item: -item[1]["mw"])


# The registers and ports behind a buffered net name the signal that it carries.
def origin(net, limit=64):
    sources = set()
    stack = [net]
    seen = {net}
    while stack:
        driver, pin = drivers.get(stack.pop(), (None, None))
        if driver is None:
            sources.add(f"port {pin}")
        elif cells[driver] in sequential:
            sources.add(driver.split("$")[0])
        else:
            if len(seen) > limit:
                return ["logic cone"]
            for pin, source in inputs[driver]:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
    return sorted(sources)


origins = {root: origin(root[0]) for root, tree in ranked}
signals = defaultdict(lambda: {"nets": 0, "count": 0, "mw": 0.0})
for root, tree in ranked:
    label = ", ".join(sorted({re.sub(r"\[\d+\]", "[*]", source) for source in origins[root]}))
    signals[label]["nets"] += 1
    signals[label]["count"] += tree["count"]
    signals[label]["mw"] += tree["mw"]

# OUTPUT
def figure(column, value):
    if column == "area_um2":
        return f"{value:.1f}"
    return f"{value:.0f}" if column in ("instances", "buffers", "rebuilt") else f"{value:.4f}"


try:
    with open(args.table, "w") as handle:
        handle.write("\t".join(["unit", *COLUMNS]) + "\n")
        for label in [*UNITS, "total"]:
            row = totals if label == "total" else sums[label]
            handle.write("\t".join([label, *(figure(column, row[column]) for column in COLUMNS)]) + "\n")
    with open(args.nets, "w") as handle:
        handle.write("net\tdriver\tdriver_cell\tunit\tbuffers\tbuffers_mw\tsinks\tsink_units\torigin\n")
        for (net, driver, pin), tree in ranked:
            source = f"{driver}/{pin}" if driver else f"port {pin}"
            cell = cells[driver] if driver else "-"
            label = unit[driver] if driver else "-"
            feeds_to = ", ".join(f"{name} {count}" for name, count in sinks[net].most_common())
            handle.write(f"{net}\t{source}\t{cell}\t{label}\t{tree['count']}\t{tree['mw']:.4f}\t"
                         f"{sum(sinks[net].values())}\t{feeds_to}\t{' '.join(origins[(net, driver, pin)])}\n")
    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("instance\tcell\tunit\tadded\n")
            for name in sorted(cells):
                kind = "buffer" if name in buffers else "rebuilt" if name in rebuilt else "-"
                handle.write(f"{name}\t{cells[name]}\t{unit[name]}\t{kind}\n")
except OSError as error:
    fail(f"cannot write {error.filename}: {error.strerror}")

taps = len(tap_cells)
print(f"{'unit':30s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} "
      f"{'buffers':>8s} {'rebuilt':>8s}  (mW) {'area':>10s} (um2)")
for label in [*UNITS, "total"]:
    row = totals if label == "total" else sums[label]
    print(f"{label:30s} {row['instances']:7.0f} {row['internal_mw']:9.3f} {row['switching_mw']:9.3f} "
          f"{row['leakage_mw']:8.3f} {row['total_mw']:8.3f} {row['buffers_mw']:8.3f} {row['rebuilt_mw']:8.3f} "
          f"     {row['area_um2']:10.1f}")
print()
print(f"tap cells: {taps}, per tap cell: " + ", ".join(
    f"{name} {sums['tap cells: ' + name]['total_mw'] / taps:.4f} mW" for name in TAP_CLASSES))


def power(names):
    return sum(rows[name][1][3] for name in names) * 1e3


gates = [name for name in tap_cells_all if cells[name] in sequential and ".u_gate_" in name]
print(f"tap cell gates in more than one cone: {len(shared)}, {power(shared):.4f} mW")
print(f"tap cell gates in no cone, placed with the logic that they feed: {len(loose)}, {power(loose):.4f} mW")
print(f"rebuilt and loose gates feeding more than one unit: {len(split_votes)}, {power(split_votes):.4f} mW")
print(f"clock gates of the tap registers: {len(gates)}, {power(gates):.4f} mW")
clock_mw = sums["clock tree buffers"]["total_mw"] + sums["clock gates"]["total_mw"] + power(gates)
print(f"clock tree buffers and every clock gate: {clock_mw:.4f} mW, sign-off's clock_power_mw is {clock_figure:.4f} mW")
print(f"layout buffers: {len(buffers)} on {len(trees)} nets, {totals['buffers_mw']:.4f} mW; "
      f"rebuilt gates: {len(rebuilt)}, {totals['rebuilt_mw']:.4f} mW")
print(f"macros: {macro_count}, {macro_mw:.4f} mW in the table and {stated_mw:.4f} mW stated in {args.limits}")
print()
print("largest buffered nets (mW, buffers, sinks, net, driver, unit, registers behind it)")
for (net, driver, pin), tree in ranked[:15]:
    source = f"{driver}/{pin}" if driver else f"port {pin}"
    print(f"  {tree['mw']:7.4f} {tree['count']:5d} {sum(sinks[net].values()):5d}  {net}  {source}  "
          f"({unit[driver] if driver else 'port'})  {' '.join(origins[(net, driver, pin)])}")
print()
print("layout buffers by the registers behind their nets (mW, nets, buffers)")
for label, signal in sorted(signals.items(), key=lambda item: -item[1]["mw"])[:15]:
    print(f"  {signal['mw']:7.4f} {signal['nets']:5d} {signal['count']:5d}  {label}")
print()
for label, value, expected, source in checks:
    print(f"check {label}: {value:.4f} mW against {expected:.4f} mW, {source}")
if failures:
    fail("; ".join(failures))
print(f"power_units: {len(rows)} instances in {len(UNITS)} units, {totals['total_mw']:.4f} mW, "
      f"equal to sign-off's {figures['power_mw']:.4f} mW within {args.tolerance} mW, "
      f"and {totals['area_um2']:.1f} um2 of cells, equal to sign-off's cell_area_um2")
