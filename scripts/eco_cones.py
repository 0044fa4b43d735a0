"""Find the gates of the ECO netlist above the nets that the routed database already has."""
import argparse
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO revision")
parser.add_argument("--base", required=True, help="connectivity of the routed database (flow/eco.tcl)")
parser.add_argument("--liberty", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--registers", required=True, help="changed registers, * as the wildcard")
parser.add_argument("--pin", default="D")
parser.add_argument("--prefix", required=True, help="prefix of the new cell and net names")
parser.add_argument("--inverter", default="sky130_fd_sc_hd__inv_1")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--match-patterns", type=int, default=0, help="match on this many patterns only")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


# CELL LIBRARY
directions = defaultdict(dict)
for path in args.lef:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 2 and words[0] == "PIN" and macro:
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1].lower()

text = open(args.liberty).read()
functions = {}
sequential = set()
starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
for index, (start, cell) in enumerate(starts):
    body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
    if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
        sequential.add(cell)
        continue
    pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
    outputs = {}
    for number, match in enumerate(pins):
        block = body[match.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
        if not re.search(r'\bdirection\s*:\s*"?output', block):
            continue
        function = re.search(r'(?<![\w])function\s*:\s*"([^"]*)"', block)
        if function is None or re.search(r"\bthree_state\b", block):
            outputs = None
            break
        outputs[match.group(1)] = function.group(1)
    if outputs:
        functions[cell] = outputs


def compile_function(expression):
    """Turn a Liberty function into Python over integers used as bit vectors."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|+*^()']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(MASK ^ {primary()})"
        elif token == "(":
            result = disjunction()
            take()
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() not in (None, "|", "+", ")", "^"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    code = disjunction()
    if position != len(tokens):
        sys.exit(f"eco_cones: cannot read the function {expression!r}")
    return eval(f"lambda v, MASK: {code}")


compiled = {(cell, pin): compile_function(expression)
            for cell, outputs in functions.items() for pin, expression in outputs.items()}

# ECO NETLIST
source = open(args.eco).read()
source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
source = re.sub(r"//[^\n]*", "", source)
identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
widths = {}
for match in re.finditer(rf"\b(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*({identifier}(?:\s*,\s*{identifier})*)\s*;", source):
    for name in re.split(r"\s*,\s*", match.group(4).strip()):
        if match.group(2) is not None:
            widths[plain(name)] = (int(match.group(2)), int(match.group(3)))
ports = {}
for match in re.finditer(rf"\b(input|output)\s*(?:\[(\d+):(\d+)\])?\s*({identifier}(?:\s*,\s*{identifier})*)\s*;", source):
    for name in re.split(r"\s*,\s*", match.group(4).strip()):
        name = plain(name)
        if match.group(2) is None:
            ports[name] = match.group(1)
        else:
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = match.group(1)


def expand(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+|[^,{}\s]+(?:\s*\[[^\]]*\])?", expression[1:-1]):
            bits.extend(expand(part))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01]+)", expression)
    if constant:
        return [f"1'b{digit}" for digit in constant.group(2).rjust(int(constant.group(1)), "0")]
    if expression.startswith("\\"):
        return [plain(expression.split()[0])]
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if select:
        if select.group(3) is None:
            return [f"{select.group(1)}[{select.group(2)}]"]
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{select.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


eco_cells = {}
instance = re.compile(rf"^\s*([A-Za-z_][\w$]*)\s+({identifier})\s*\((.*?)\)\s*;", re.M | re.S)
body = source[source.index(");") + 2:]
for match in instance.finditer(body):
    master, name = match.group(1), plain(match.group(2))
    if master in ("module", "input", "output", "wire", "assign", "endmodule"):
        continue
    pins = {}
    for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
        bits = expand(connection.group(2)) if connection.group(2).strip() else []
        pin = connection.group(1)
        if len(bits) == 1 and pin in directions.get(master, {}):
            pins[pin] = bits[0]
        else:
            for offset, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
    eco_cells[name] = (master, pins)
if re.search(r"\bassign\b", source):
    sys.exit("eco_cones: the ECO netlist has assign statements, which this reader does not take")

# DATABASE CONNECTIVITY
base_cells = {}
base_places = {}
base_ports = {}
for line in open(args.base):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "port":
        base_ports[plain(fields[1])] = (fields[2], fields[3])
    elif fields[0] == "cell":
        name, master, x, y, group = fields[1:6]
        base_cells[name] = (master, dict(zip(fields[6::2], fields[7::2])))
        base_places[name] = (int(x), int(y), group)
base_by_plain = {plain(name): name for name in base_cells}


def pin_direction(master, pin):
    table = directions.get(master, {})
    return table.get(pin, table.get(pin.split("[")[0], "input"))


def netlist_graph(cells):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin_direction(master, pin) == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


eco_drivers, eco_loads = netlist_graph(eco_cells)
base_drivers, base_loads = netlist_graph(base_cells)


def leaf_key(drivers, cells, net, port_names):
    """The name-matched source of a net that is no combinational gate's output, or None."""
    if net in ("1'b0", "1'b1"):
        return ("const", net[-1])
    if net in drivers:
        name, pin = drivers[net]
        master = cells[name][0]
        if (master, pin) in compiled and master not in sequential:
            return None
        return ("cell", plain(name), pin)
    if plain(net) in port_names:
        return ("port", plain(net))
    sys.exit(f"eco_cones: net {net} has no driver")


# NEW CONES
pattern = re.compile("^" + ".*".join(map(re.escape, args.registers.split("*"))) + "$")
registers = sorted(name for name in eco_cells if pattern.match(name))
if not registers:
    sys.exit(f"eco_cones: no register of the ECO netlist matches {args.registers}")
eco_port_names = {name for name, direction in ports.items() if direction == "input"}
order = []
leaves = {}
seen = set()
for register in registers:
    stack = [(eco_cells[register][1][args.pin], False)]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        key = leaf_key(eco_drivers, eco_cells, net, eco_port_names)
        if key is not None:
            leaves[net] = key
            continue
        stack.append((net, True))
        name, _ = eco_drivers[net]
        master, pins = eco_cells[name]
        for pin, input_net in pins.items():
            if pin_direction(master, pin) != "output":
                stack.append((input_net, False))
cone_gates = {eco_drivers[net][0] for net in order}

# LEAVES IN THE DATABASE
base_leaf_nets = {}
for net, key in leaves.items():
    if key[0] == "const":
        continue
    if key[0] == "port":
        if key[1] not in base_ports:
            sys.exit(f"eco_cones: port {key[1]} is not in the database")
        base_leaf_nets[key] = base_ports[key[1]][0]
        continue
    cell = base_by_plain.get(key[1])
    if cell is None or key[2] not in base_cells[cell][1]:
        sys.exit(f"eco_cones: {key[1]}/{key[2]} feeds the new cone but is not in the database")
    base_leaf_nets[key] = base_cells[cell][1][key[2]]


# SIMULATION
# Rounds with biased inputs reach the rare patterns, such as a word equal to one constant, that
# uniform values miss, so that a net decoding one such value is not mistaken for a constant. A
# round ANDs k uniform words (a one with probability 2**-k), and an inverted round gives the zeros.
ROUNDS = ((1, False), (1, False), (2, False), (2, True), (3, False), (3, True), (5, False), (5, True))
ROUND = 1024
WIDTH = ROUND * len(ROUNDS)
MASK = (1 << WIDTH) - 1


def random_word(generator):
    word = 0
    for number, (terms, inverted) in enumerate(ROUNDS):
        bits = (1 << ROUND) - 1
        for _ in range(terms):
            bits &= generator.getrandbits(ROUND)
        if inverted:
            bits ^= (1 << ROUND) - 1
        word |= bits << (number * ROUND)
    return word


def simulate_eco(leaf_values):
    values = {}
    for net, key in leaves.items():
        values[net] = MASK if key == ("const", "1") else 0 if key[0] == "const" else leaf_values[key]
    for net in order:
        name, pin = eco_drivers[net]
        master, pins = eco_cells[name]
        inputs = {p: values[n] for p, n in pins.items() if pin_direction(master, p) != "output"}
        values[net] = compiled[(master, pin)](inputs, MASK)
    return values


def simulate_base(leaf_values):
    """Every net of the database that the leaves alone determine."""
    values = {"1'b0": 0, "1'b1": MASK}
    for key, net in base_leaf_nets.items():
        values[net] = leaf_values[key]
    waiting = {}
    ready = []
    for name, (master, pins) in base_cells.items():
        if master in sequential or not any((master, pin) in compiled for pin in pins):
            continue
        inputs = [net for pin, net in pins.items() if pin_direction(master, pin) != "output"]
        missing = sum(1 for net in inputs if net not in values)
        waiting[name] = missing
        if missing == 0:
            ready.append(name)
    done = set()
    while ready:
        name = ready.pop()
        if name in done:
            continue
        done.add(name)
        master, pins = base_cells[name]
        inputs = {p: values[n] for p, n in pins.items() if pin_direction(master, p) != "output"}
        for pin, net in pins.items():
            if (master, pin) not in compiled or net in values:
                continue
            values[net] = compiled[(master, pin)](inputs, MASK)
            for load, _ in base_loads[net]:
                if load in waiting and load not in done:
                    waiting[load] -= 1
                    if waiting[load] <= 0:
                        ready.append(load)
    return values


generator = random.Random(args.seed)
leaf_values = {key: random_word(generator) for key in set(base_leaf_nets)}
eco_values = simulate_eco(leaf_values)
base_values = simulate_base(leaf_values)

# A shorter match, for the test that the check below catches false cuts, uses the first patterns.
MATCH_WIDTH = args.match_patterns or WIDTH
MATCH_MASK = (1 << MATCH_WIDTH) - 1
if MATCH_WIDTH < WIDTH:
    eco_values = {net: value & MATCH_MASK for net, value in eco_values.items()}
    base_values = {net: value & MATCH_MASK for net, value in base_values.items()}

# CUTS
# A net that is nearly constant over the patterns says little, so it is matched only to a net of
# the database that is a constant itself, and is otherwise copied.
def informative(value):
    ones = bin(value).count("1")
    least = max(1, 64 * MATCH_WIDTH // WIDTH)
    return least <= ones <= MATCH_WIDTH - least


register_cells = [base_by_plain[plain(name)] for name in registers if plain(name) in base_by_plain]
centre_x = sum(base_places[name][0] for name in register_cells) / max(1, len(register_cells))
centre_y = sum(base_places[name][1] for name in register_cells) / max(1, len(register_cells))
home_group = base_places[register_cells[0]][2] if register_cells else ""
by_value = defaultdict(list)
for net, value in base_values.items():
    if net in ("1'b0", "1'b1"):
        continue
    by_value[value].append(net)


def rank(net):
    driver = base_drivers.get(net)
    if driver is None:
        return (1, 0.0, net)
    x, y, group = base_places[driver[0]]
    return (0 if group == home_group else 1, abs(x - centre_x) + abs(y - centre_y), net)


cuts = {}
for net, key in leaves.items():
    if key[0] == "const":
        cuts[net] = net
    else:
        candidates = by_value.get(eco_values[net], [base_leaf_nets[key]])
        cuts[net] = min(candidates, key=rank)
def is_tie(drivers, cells, net):
    driver = drivers.get(net)
    if driver is None:
        return False
    master, pins = cells[driver[0]]
    return all(pin_direction(master, pin) == "output" for pin in pins)


for net in order:
    value = eco_values[net]
    if value not in by_value:
        continue
    if informative(value):
        cuts[net] = min(by_value[value], key=rank)
    elif value in (0, MATCH_MASK) and is_tie(eco_drivers, eco_cells, net):
        ties = [other for other in by_value[value] if is_tie(base_drivers, base_cells, other)]
        if ties:
            cuts[net] = min(ties, key=rank)

# INVERTED CUTS
# Where an existing net holds the complement, one inverter replaces the gates below that net,
# if these are more than one.
inverted = {}
needed = {}
for net in order:
    if net in cuts:
        needed[net] = frozenset()
        continue
    name, _ = eco_drivers[net]
    master, pins = eco_cells[name]
    gates = {name}
    for pin, input_net in pins.items():
        if pin_direction(master, pin) != "output":
            gates |= needed.get(input_net, frozenset())
    complement = MATCH_MASK ^ eco_values[net]
    if len(gates) > 1 and complement in by_value and informative(complement):
        inverted[net] = min(by_value[complement], key=rank)
        gates = {("inverter", net)}
    needed[net] = frozenset(gates)

# GATED REGISTERS
# Where each changed register's new input is its old input ANDed (or ORed) with one condition
# shared by all of them, the patch is that condition and one gate a register. The old input paths
# stay as they are and gain one gate, where a copied cone could be far deeper.
old_inputs = {}
for register in registers:
    cell = base_by_plain.get(plain(register))
    net = base_cells[cell][1].get(args.pin) if cell else None
    if net in base_values:
        old_inputs[register] = net
new_inputs = {register: eco_cells[register][1][args.pin] for register in registers}
gated = [register for register in registers
         if register in old_inputs and eco_values[new_inputs[register]] != base_values[old_inputs[register]]]
form = None
if gated and len(old_inputs) == len(registers):
    pairs = [(eco_values[new_inputs[register]], base_values[old_inputs[register]]) for register in gated]
    must_one = must_zero = 0
    if all(new & ~old == 0 for new, old in pairs):
        form = "and"
        for new, old in pairs:
            must_one |= new
            must_zero |= old & ~new
    elif all(old & ~new == 0 for new, old in pairs):
        form = "or"
        for new, old in pairs:
            must_one |= new & ~old
            must_zero |= MATCH_MASK & ~new

literals = {}
for net in list(leaves) + order:
    value = eco_values[net]
    if not informative(value):
        continue
    cost = (0 if net in cuts else len(needed[net]), 1)
    if value not in literals or cost < literals[value][1]:
        literals[value] = (("eco", net), cost)
for value, nets in by_value.items():
    if informative(value):
        literals[value] = (("base", min(nets, key=rank)), (0, 0))


def best_condition():
    """The cheapest literal, or OR or AND of two literals, that meets the condition's care set."""
    choices = []
    signed = [(value if positive else MATCH_MASK ^ value, positive, source, cost)
              for value, (source, cost) in literals.items() for positive in (True, False)]
    for value, positive, source, cost in signed:
        if value & must_zero == 0 and must_one & ~value == 0:
            choices.append((cost, "literal", [(source, positive)]))
    if choices:
        return min(choices)[1:]
    clear = [item for item in signed if item[0] & must_zero == 0]
    for number, (value, positive, source, cost) in enumerate(clear):
        rest = must_one & ~value
        for other, other_positive, other_source, other_cost in clear[number + 1:]:
            if rest & ~other == 0:
                choices.append(((cost[0] + other_cost[0], cost[1] + other_cost[1]), "or",
                                [(source, positive), (other_source, other_positive)]))
    covering = [item for item in signed if must_one & ~item[0] == 0]
    for number, (value, positive, source, cost) in enumerate(covering):
        for other, other_positive, other_source, other_cost in covering[number + 1:]:
            if value & other & must_zero == 0:
                choices.append(((cost[0] + other_cost[0], cost[1] + other_cost[1]), "and",
                                [(source, positive), (other_source, other_positive)]))
    return min(choices)[1:] if choices else None


condition = best_condition() if form and must_one & must_zero == 0 else None

# GATES TO COPY
copied = set()
inverters = set()
new_nets = {}
if condition:
    stack = [net for (kind, net), _ in condition[1] if kind == "eco"]
else:
    stack = [new_inputs[name] for name in registers]
visited = set()
while stack:
    net = stack.pop()
    if net in cuts or net in visited:
        continue
    visited.add(net)
    if net in inverted:
        inverters.add(net)
        continue
    name, _ = eco_drivers[net]
    copied.add(name)
    master, pins = eco_cells[name]
    for pin, input_net in pins.items():
        if pin_direction(master, pin) != "output":
            stack.append(input_net)
copied = sorted(copied)
inverters = sorted(inverters)


def local(name):
    word = re.sub(r"\$.*", "", plain(name).split(".")[-1])
    return re.sub(r"_+", "_", re.sub(r"\W", "_", word)).strip("_")


def new_name(eco_name, kind):
    path = plain(eco_name).rsplit(".", 1)
    unit = path[0] + "." if len(path) == 2 else ""
    return f"{unit}{args.prefix}{kind}{local(eco_name)}"


def target(net):
    if net in cuts:
        if cuts[net].startswith("1'b"):
            sys.exit(f"eco_cones: {net} is a literal constant, which needs a tie cell")
        return cuts[net]
    if net not in new_nets:
        new_nets[net] = new_name(net, "net_")
    return new_nets[net]


# CONDITION CELLS
# Two-input cells take a complemented literal on their inverted pin where the library has one.
def source_net(source):
    kind, net = source
    return target(net) if kind == "eco" else net


extra_cells = []
gate_outputs = {}
if condition:
    shape, items = condition
    unit = plain(registers[0]).rsplit(".", 1)[0] + "."
    condition_net = f"{unit}{args.prefix}net_condition"
    if shape == "literal" and items[0][1]:
        condition_net = source_net(items[0][0])
    elif shape == "literal":
        extra_cells.append((f"{unit}{args.prefix}condition", "sky130_fd_sc_hd__inv_1",
                            {"A": source_net(items[0][0]), "Y": condition_net}))
    else:
        (first, first_positive), (second, second_positive) = items
        if not first_positive and second_positive:
            (first, first_positive), (second, second_positive) = items[1], items[0]
        cells = {("or", True, True): ("or2_1", "A", "B", "X"), ("or", True, False): ("or2b_1", "A", "B_N", "X"),
                 ("or", False, False): ("nand2_1", "A", "B", "Y"), ("and", True, True): ("and2_1", "A", "B", "X"),
                 ("and", True, False): ("and2b_1", "B", "A_N", "X"), ("and", False, False): ("nor2_1", "A", "B", "Y")}
        cell, first_pin, second_pin, output = cells[(shape, first_positive, second_positive)]
        extra_cells.append((f"{unit}{args.prefix}condition", f"sky130_fd_sc_hd__{cell}",
                            {first_pin: source_net(first), second_pin: source_net(second), output: condition_net}))
    if extra_cells:
        new_nets[("condition",)] = condition_net
    for register in gated:
        output = f"{unit}{args.prefix}net_gate_{local(register)}"
        new_nets[("gate", register)] = output
        extra_cells.append((f"{unit}{args.prefix}gate_{local(register)}", f"sky130_fd_sc_hd__{form}2_1",
                            {"A": old_inputs[register], "B": condition_net, "X": output}))
        gate_outputs[register] = output


# CHECK
# The patched cones are simulated again from new values, database gates below the cuts included,
# and must give the ECO netlist's register inputs.
check_generator = random.Random(args.seed + 1000)
check_leaves = {key: random_word(check_generator) for key in set(base_leaf_nets)}
check_eco = simulate_eco(check_leaves)
check_base = simulate_base(check_leaves)
check_values = {}


def patched_value(net):
    if net in cuts:
        return check_base[cuts[net]]
    if net in inverted:
        return MASK ^ check_base[inverted[net]]
    if net in check_values:
        return check_values[net]
    name, pin = eco_drivers[net]
    master, pins = eco_cells[name]
    inputs = {p: patched_value(n) for p, n in pins.items() if pin_direction(master, p) != "output"}
    check_values[net] = compiled[(master, pin)](inputs, MASK)
    return check_values[net]


def literal_value(source, positive):
    kind, net = source
    value = patched_value(net) if kind == "eco" else check_base[net]
    return value if positive else MASK ^ value


sys.setrecursionlimit(100000)
if condition:
    shape, items = condition
    values = [literal_value(*item) for item in items]
    condition_value = values[0] if shape == "literal" else values[0] | values[1] if shape == "or" else values[0] & values[1]
for register in registers:
    net = eco_cells[register][1][args.pin]
    if register in gate_outputs:
        old = check_base[old_inputs[register]]
        value = old & condition_value if form == "and" else old | condition_value
    elif condition:
        value = check_base[old_inputs[register]]
    else:
        value = patched_value(net)
    if value != check_eco[net]:
        sys.exit(f"eco_cones: the patched cone of {register} differs from the ECO netlist in simulation")

# PATCH
with open(args.out, "w") as patch:
    for name in copied:
        master, pins = eco_cells[name]
        fields = ["cell", new_name(name, ""), master]
        for pin, net in sorted(pins.items()):
            fields += [pin, target(net)]
        patch.write("\t".join(fields) + "\n")
    for net in inverters:
        fields = ["cell", new_name(net, "inv_"), args.inverter, "A", inverted[net], "Y", target(net)]
        patch.write("\t".join(fields) + "\n")
    for name, master, pins in extra_cells:
        fields = ["cell", name, master]
        for pin, net in sorted(pins.items()):
            fields += [pin, net]
        patch.write("\t".join(fields) + "\n")
    for register in registers:
        cell = base_by_plain.get(plain(register))
        if cell is None:
            sys.exit(f"eco_cones: register {register} is not in the database")
        if register in gate_outputs:
            net = gate_outputs[register]
        elif condition:
            continue
        else:
            net = target(eco_cells[register][1][args.pin])
        patch.write("\t".join(["connect", cell, args.pin, net]) + "\n")
    for name in sorted(set(new_nets.values())):
        patch.write("\t".join(["net", name]) + "\n")

matched = sum(1 for net in order if net in cuts)
print(f"eco_cones: {len(registers)} registers, cone of {len(cone_gates)} gates over {len(leaves)} leaves")
print(f"eco_cones: {len(base_values)} database nets simulated, {matched} cone nets matched, "
      f"{len(copied)} gates to copy, {len(inverters)} inverters, {len(new_nets)} new nets")
if condition:
    print(f"eco_cones: {len(gated)} registers gated by a shared condition ({form} of the old input), "
          f"{len(extra_cells)} cells for the condition and the gates")
print(f"eco_cones: check of the patched cones against the ECO netlist passed ({WIDTH} patterns)")
