#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : functional patch of a routed netlist from a new one
# ==============================================================================

"""Writes, as a Tcl script for eco_change.tcl, the cells and connections
that give every register of the routed netlist the next state that its
namesake has in the new synthesized netlist.

Both netlists are simulated on the same random values at their registers,
ports and macro outputs, so every net carries a signature. A register whose
data input differs is changed, and its new logic is made in three ways, the
cheapest that fits first:

  rewired  the old cone stays, and each copy of one old signal in it reads
           a two-input gate of that signal and a new one (a gated hit)
  merged   one AO21/AO31 (OA21/OA31) in front of the old data input sets
           or clears the patterns that the new logic adds (a status bit
           that gains a count)
  copied   the new cone is copied down to nets that exist already

The patched netlist is then simulated on a third draw of patterns against
the new one, and any register or output port that differs fails the run.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Each block of patterns gives every leaf its own chance of a one (1/2, 1/2,
# 1/4, 3/4, 1/8, 7/8, 1/32, 31/32), as the AND or OR of that many random
# words, so that wide ANDs and ORs (a saturated count) still toggle.
BLOCKS = [("and", 1), ("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 5), ("or", 5)]

INVERTER = "INVx1_ASAP7_75t_R"

GATES = {
    "AND2x2_ASAP7_75t_R":  lambda a, b: a & b,
    "OR2x2_ASAP7_75t_R":   lambda a, b: a | b,
    "NAND2x1_ASAP7_75t_R": lambda a, b: MASK ^ (a & b),
    "NOR2x1_ASAP7_75t_R":  lambda a, b: MASK ^ (a | b),
    "XOR2x2_ASAP7_75t_R":  lambda a, b: a ^ b,
    "XNOR2x2_ASAP7_75t_R": lambda a, b: MASK ^ a ^ b,
}

MERGE_CELLS = {
    ("or", 1):  ("AO21x1_ASAP7_75t_R", ["A1", "A2"], "B"),
    ("or", 2):  ("AO31x2_ASAP7_75t_R", ["A1", "A2", "A3"], "B"),
    ("and", 1): ("OA21x2_ASAP7_75t_R", ["A1", "A2"], "B"),
    ("and", 2): ("OA31x2_ASAP7_75t_R", ["A1", "A2", "A3"], "B1"),
}


def canonical(value):
    return min(value, MASK ^ value)


# ==============================================================================
# Liberty
# ==============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            cells[match.group(1)] = read_cell(group_body(text, match.end()))
    return cells


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index)
        close = text.find("}", index)
        if brace != -1 and brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return text[start:index - 1]


def read_cell(body):
    cell = {"pins": {}, "buses": {}, "functions": {}}
    cell["sequential"] = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end())
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
        cell["pins"][match.group(1)] = direction.group(1) if direction else "input"
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if function and cell["pins"][match.group(1)] == "output":
            cell["functions"][match.group(1)] = function.group(1)
    for match in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", group_body(body, match.end()))
        cell["buses"][match.group(1)] = direction.group(1) if direction else "input"
    return cell


# A Liberty function as a Python expression over v, the input values, and M
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left}^{parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left}&{parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(M^{parse_not()})"
        atom = parse_atom()
        while peek() == "'":
            take()
            atom = f"(M^{atom})"
        return atom

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            return inner
        return {"0": "0", "1": "M"}.get(token, f"v[{token!r}]")

    return eval(f"lambda v, M: {parse_or()}")


class Functions:
    def __init__(self, cells):
        self.cells = cells
        self.cache = {}

    def __call__(self, master, pin):
        if (master, pin) not in self.cache:
            self.cache[(master, pin)] = compile_function(self.cells[master]["functions"][pin])
        return self.cache[(master, pin)]


# ==============================================================================
# Verilog netlist
# ==============================================================================

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"\d*'[bh]0+", text):
        return "1'b0"
    if re.fullmatch(r"\d*'[bh]1", text):
        return "1'b1"
    return plain(text)


# Statements end at a semicolon outside an escaped name
def split_statements(text):
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end + 1])
            index = end + 1
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def pin_direction(cell, pin):
    if pin in cell["pins"]:
        return cell["pins"][pin]
    return cell["buses"].get(re.sub(r"\[\d+\]$", "", pin))


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
        for statement in split_statements(text):
            statement = statement.strip()
            head = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            if head:
                for name in re.findall(identifier, head.group(5)):
                    name = plain(name)
                    if head.group(2):
                        high, low = sorted((int(head.group(3)), int(head.group(4))), reverse=True)
                        for bit in range(low, high + 1):
                            self.ports[f"{name}[{bit}]"] = head.group(1)
                    else:
                        self.ports[name] = head.group(1)
                continue
            if re.match(r"(wire|module|endmodule|reg)\b", statement):
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
            if assign:
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = re.match(r"(" + identifier + r")\s*(" + identifier + r")\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                continue
            pins = {}
            for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", instance.group(3), re.S):
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{}").split(",") if bit.strip()]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            self.instances[plain(instance.group(2))] = {"master": plain(instance.group(1)), "pins": pins}

    # An assigned net and its source are one net, under the source's name
    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in self.instances.items():
            cell = self.cells.get(instance["master"])
            if cell is None:
                raise SystemExit(f"eco_patch: no Liberty cell {instance['master']}")
            for pin, net in list(instance["pins"].items()):
                net = self.resolve(net)
                instance["pins"][pin] = net
                direction = pin_direction(cell, pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: no Liberty pin {instance['master']}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        for _ in range(100):
            if net not in self.aliases:
                break
            net = self.aliases[net]
        return net

    @property
    def port_nets(self):
        return {self.resolve(port) for port in self.ports}

    def output_ports(self):
        return {port: self.resolve(port) for port, direction in self.ports.items() if direction == "output"}

    def pins_of(self, name, direction):
        instance = self.instances[name]
        cell = self.cells[instance["master"]]
        return [(pin, net) for pin, net in instance["pins"].items() if pin_direction(cell, pin) == direction]

    def is_leaf_cell(self, name):
        cell = self.cells[self.instances[name]["master"]]
        return cell["sequential"] or not cell["functions"]


# ==============================================================================
# Simulation
# ==============================================================================

def register_key(name):
    return re.sub(r"\$_[A-Z0-9]+_$", "", name)


def leaf_value(key, seed):
    generator = random.Random(f"{seed}:{key}")
    size = WIDTH // len(BLOCKS)
    value = 0
    for index, (operation, words) in enumerate(BLOCKS):
        block = generator.getrandbits(size)
        for _ in range(words - 1):
            word = generator.getrandbits(size)
            block = block & word if operation == "and" else block | word
        value |= block << (index * size)
    return value


# Leaves are keyed by register name (its type suffix dropped), port or macro
# pin, so that both netlists draw the same values there.
class Simulator:
    def __init__(self, netlist, seed, functions):
        self.netlist = netlist
        self.seed = seed
        self.functions = functions
        self.values = {"1'b0": 0, "1'b1": MASK}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                kind = "port" if current in self.netlist.ports else "open"
                self.values[current] = leaf_value(f"{kind}:{current}", self.seed)
            elif self.netlist.is_leaf_cell(driver[0]):
                self.values[current] = leaf_value(f"cell:{register_key(driver[0])}:{driver[1]}", self.seed)
            else:
                missing = [n for _, n in self.netlist.pins_of(driver[0], "input") if n not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                self.values[current] = self.evaluate(driver[0], driver[1], self.values.__getitem__)
            stack.pop()
        return self.values[net]

    def evaluate(self, name, pin, read):
        instance = self.netlist.instances[name]
        cell = self.netlist.cells[instance["master"]]
        inputs = {}
        for input_pin, direction in cell["pins"].items():
            if direction == "input":
                net = instance["pins"].get(input_pin)
                inputs[input_pin] = read(net) if net is not None else 0
        return self.functions(instance["master"], pin)(inputs, MASK) & MASK


# ==============================================================================
# Cones
# ==============================================================================

def registers(netlist):
    found = {}
    for name, instance in netlist.instances.items():
        if netlist.cells[instance["master"]]["sequential"] and "D" in instance["pins"]:
            found[register_key(name)] = name
    return found


# Combinational cells in the fan-in of the nets, up to the leaves
def cone_cells(netlist, nets):
    found = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or netlist.is_leaf_cell(driver[0]):
            continue
        found.add(driver[0])
        stack.extend(n for _, n in netlist.pins_of(driver[0], "input"))
    return found


def cone_reads(netlist, cells):
    reads = set()
    for name in cells:
        reads.update(n for _, n in netlist.pins_of(name, "input"))
    return reads


def leaf_nets(netlist, nets):
    return {n for n in nets if n not in netlist.driver or netlist.is_leaf_cell(netlist.driver[n][0])}


def topological(netlist, names):
    order = []
    state = {}
    for start in sorted(names):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            for _, net in netlist.pins_of(name, "input"):
                driver = netlist.driver.get(net)
                if driver and driver[0] in names and not state.get(driver[0]):
                    stack.append((driver[0], False))
    return order


# ==============================================================================
# Patch
# ==============================================================================

class Patch:
    """The commands of the patch, with the signature of every net that it
    makes, on the first draw (by_signature) and on the second (check)"""

    def __init__(self, base, new, seed, functions):
        self.base = base
        self.new = new
        self.base_sim = Simulator(base, seed, functions)
        self.new_sim = Simulator(new, seed, functions)
        self.base_check = Simulator(base, seed + ":check", functions)
        self.new_check = Simulator(new, seed + ":check", functions)
        self.commands = []
        self.added = []
        self.rewired = []
        self.serial = 0
        self.built = {}
        self.gates = {}
        self.preferred = []
        self.check_values = {}
        self.pending = []
        self.by_signature = defaultdict(list)
        for net in list(base.driver) + [p for p, d in base.ports.items() if d == "input"]:
            if net.startswith("1'b"):
                continue
            value = self.base_sim.value(net)
            if value not in (0, MASK):
                self.by_signature[value].append(net)

    def fresh(self, stem):
        self.serial += 1
        return f"eco_{stem}_{self.serial}"

    # An existing net of that signature, the least loaded. A constant
    # signature matches nothing, since rare values look constant.
    def existing(self, value):
        if value in (0, MASK) or not self.by_signature.get(value):
            return None
        return min(self.by_signature[value], key=lambda n: (len(self.base.loads.get(n, [])), n))

    def check(self, net):
        if net in self.check_values:
            return self.check_values[net]
        return self.base_check.value(net)

    def add_cell(self, master, pins, output_pin, why, value, check, stem="cell"):
        inst = self.fresh(stem)
        output = self.fresh("net")
        pins = dict(pins)
        pins[output_pin] = output
        self.commands.append(["net", output])
        self.commands.append(["cell", inst, master, pins])
        self.added.append((inst, master, why))
        self.by_signature[value].append(output)
        self.check_values[output] = check
        return output

    def invert(self, source, value):
        return self.add_cell(INVERTER, {"A": source}, "Y", "inverse of a new signal", value, MASK ^ self.check(source))

    # A net of the new netlist, made in the routed one
    def build(self, new_net):
        if new_net in self.built:
            return self.built[new_net]
        if new_net in ("1'b0", "1'b1"):
            raise SystemExit(f"eco_patch: constant {new_net} in a patched cone")
        found = self.existing(self.new_sim.value(new_net))
        if found is not None:
            self.built[new_net] = found
            return found
        driver = self.new.driver.get(new_net)
        if driver is None or self.new.is_leaf_cell(driver[0]):
            raise SystemExit(f"eco_patch: {new_net} has no match in the routed netlist")
        name, pin = driver
        inputs = {p: self.build(n) for p, n in self.new.pins_of(name, "input")}
        output = self.add_cell(self.new.instances[name]["master"], inputs, pin, new_net,
                               self.new_sim.value(new_net), self.new_check.value(new_net))
        self.built[new_net] = output
        return output

    # A net of the given signature for the loads of one net (owner), as a
    # two-input gate of the given signals, with an inverter where a polarity
    # is missing. Each owner gets its own gate, so that a signal spread over
    # buffers keeps its spread.
    def gate(self, value, sources, owner):
        if (value, owner) in self.gates:
            return self.gates[(value, owner)]
        best = None
        for first in sources:
            for second in sources:
                if first == second:
                    continue
                for a in (first, MASK ^ first):
                    for b in (second, MASK ^ second):
                        for master, function in GATES.items():
                            if function(a, b) != value:
                                continue
                            cost = (self.existing(a) is None) + (self.existing(b) is None)
                            if best is None or cost < best[0]:
                                best = (cost, master, a, b)
        if best is None:
            raise SystemExit("eco_patch: no gate for a substituted signal")
        _, master, a, b = best
        pins = {}
        for pin, literal in (("A", a), ("B", b)):
            net = self.existing(literal)
            if net is None:
                source = self.existing(MASK ^ literal)
                net = self.add_cell(INVERTER, {"A": source}, "Y", "inverse for a gate", literal,
                                    MASK ^ self.check(source))
            pins[pin] = net
        output = self.add_cell(master, pins, "Y", "gate of a substitution", value,
                               GATES[master](self.check(pins["A"]), self.check(pins["B"])))
        self.gates[(value, owner)] = output
        return output

    # A new register is a scan twin of its synthesized flop. Its output net
    # exists before its data cone, which may read it.
    def new_register(self, name):
        instance = self.new.instances[name]
        found = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", instance["master"])
        if not found:
            raise SystemExit(f"eco_patch: no scan twin for {instance['master']}")
        master = f"SDF{found.group(1)}x{found.group(2)}_ASAP7_75t_{found.group(3)}"
        output = self.fresh("net")
        self.commands.append(["net", output])
        self.built[instance["pins"]["QN"]] = output
        self.check_values[output] = self.new_check.value(instance["pins"]["QN"])
        self.pending.append((name, master, instance["pins"]["D"], output))

    def finish_registers(self):
        for name, master, data, output in self.pending:
            self.commands.append(["flop", name, master, {"D": self.build(data), "QN": output}])
            self.added.append((name, master, "register"))

    def connect(self, inst, pin, net):
        self.commands.append(["connect", inst, pin, net])
        self.rewired.append((inst, pin, net))


# ==============================================================================
# Rewired cones
# ==============================================================================

def substitute(patch, targets, rounds=16, tries=64):
    """Greedy choice of old signals (a register's output, in either polarity)
    that take a gate of themselves and a signal that only the new logic
    reads. A step is the one that leaves the fewest differing bits at the
    registers and spoils no pattern that was right at all of them. Returns
    the targets explained and the choice."""
    base, new, base_sim, new_sim = patch.base, patch.new, patch.base_sim, patch.new_sim

    base_cone = cone_cells(base, [t["base_net"] for t in targets])
    order = topological(base, base_cone)
    reads = cone_reads(base, base_cone)
    old_leaves = {canonical(base_sim.value(n)) for n in leaf_nets(base, reads)}
    old_classes = defaultdict(list)
    for net in sorted(reads):
        value = base_sim.value(net)
        if value not in (0, MASK) and canonical(value) in old_leaves:
            old_classes[canonical(value)].append(net)

    new_cone = cone_cells(new, [t["new_net"] for t in targets])
    extra = {}
    for net in sorted(leaf_nets(new, cone_reads(new, new_cone))):
        value = new_sim.value(net)
        if value in (0, MASK) or canonical(value) in old_leaves:
            continue
        if patch.by_signature.get(value) or patch.by_signature.get(MASK ^ value):
            extra[canonical(value)] = value
    if not old_classes or not extra:
        return [], {}, None

    goals = [new_sim.value(t["new_net"]) for t in targets]

    def evaluate(choice):
        replaced = {}
        for old, value in choice.items():
            for net in old_classes[old]:
                replaced[net] = value if base_sim.value(net) == old else MASK ^ value
        changed = {}
        read = lambda n: replaced.get(n, changed.get(n, base_sim.value(n)))
        for name in order:
            if not any(n in replaced or n in changed for _, n in base.pins_of(name, "input")):
                continue
            for pin, net in base.pins_of(name, "output"):
                value = base_sim.evaluate(name, pin, read)
                if value != base_sim.value(net):
                    changed[net] = value
        results = [read(t["base_net"]) for t in targets]
        return results, replaced, changed

    def distance(results):
        return sum((r ^ g).bit_count() for r, g in zip(results, goals))

    choice = {}
    results, _, _ = evaluate(choice)
    score = distance(results)
    for _ in range(rounds):
        if score == 0:
            break
        wrong = 0
        for result, goal in zip(results, goals):
            wrong |= result ^ goal
        candidates = {}
        for old in old_classes:
            if old in choice:
                continue
            for literal in (old, MASK ^ old):
                for other in extra.values():
                    for partner in (other, MASK ^ other):
                        for function in GATES.values():
                            value = function(literal, partner)
                            if canonical(value) == old or value in (0, MASK):
                                continue
                            flips = value ^ old
                            hint = (flips & wrong).bit_count() - (flips & ~wrong & MASK).bit_count()
                            if hint > 0 and candidates.get((old, value), -1) < hint:
                                candidates[(old, value)] = hint
        best = None
        for (old, value), _ in sorted(candidates.items(), key=lambda item: -item[1])[:tries]:
            attempt = dict(choice)
            attempt[old] = value
            attempt_results, _, _ = evaluate(attempt)
            spoiled = 0
            for result, goal in zip(attempt_results, goals):
                spoiled |= result ^ goal
            spoiled &= MASK ^ wrong
            attempt_score = distance(attempt_results)
            if not spoiled and attempt_score < score and (best is None or attempt_score < best[0]):
                best = (attempt_score, attempt, attempt_results)
        if best is None:
            break
        score, choice, results = best

    solved = [t for t, r, g in zip(targets, results, goals) if r == g]
    if not solved:
        return [], {}, None
    sources = list(old_classes) + list(extra.values())
    return solved, choice, (evaluate, sources)


def rewire(patch, solved, choice, context):
    """The substitution applied to the old cones of the solved registers. A
    cell whose value changes is rewired in place when all its loads want the
    new value, and cloned otherwise."""
    evaluate, sources = context
    base = patch.base
    _, replaced, changed = evaluate(choice)
    cone = cone_cells(base, [t["base_net"] for t in solved])
    modified = [name for name in topological(base, cone)
                if any(n in changed for _, n in base.pins_of(name, "output"))]
    modified_set = set(modified)

    # A cell whose outputs are all substituted keeps its old value for its
    # other loads, and the changed ones read the gate. Only copies that
    # another changed cell or a solved register reads get a gate.
    rebuilt = [name for name in modified if not all(n in replaced for _, n in base.pins_of(name, "output"))]
    wanted = {t["base_net"] for t in solved}
    for name in rebuilt:
        wanted.update(n for _, n in base.pins_of(name, "input"))
    mapped = {net: patch.gate(value, sources, net) for net, value in replaced.items() if net in wanted}
    solved_pins = {(t["register"], "D") for t in solved}
    for name in rebuilt:
        outputs = base.pins_of(name, "output")
        inputs = {p: mapped.get(n, n) for p, n in base.pins_of(name, "input")}
        outside = False
        for _, net in outputs:
            if net in base.port_nets:
                outside = True
            for load, load_pin in base.loads.get(net, []):
                if load not in modified_set and (load, load_pin) not in solved_pins:
                    outside = True
        if outside:
            inst = patch.fresh("clone")
            connections = dict(inputs)
            for pin, net in outputs:
                output = patch.fresh("net")
                patch.commands.append(["net", output])
                connections[pin] = output
                mapped[net] = output
            patch.commands.append(["cell", inst, base.instances[name]["master"], connections])
            patch.added.append((inst, base.instances[name]["master"], f"clone of {name}"))
        else:
            for pin, net in inputs.items():
                if net != base.instances[name]["pins"][pin]:
                    patch.connect(name, pin, net)

    for target in solved:
        net = target["base_net"]
        if mapped.get(net, net) != net:
            patch.connect(target["register"], "D", mapped[net])


# ==============================================================================
# Merged cones
# ==============================================================================

def merge_in(patch, target, limit=200000):
    """One AO21/AO31 (OA21/OA31) in front of the old data input: the old
    value with the patterns set (cleared) by a new signal and one or two
    existing nets. A form must hold on the second draw of patterns as well,
    because a pair picked from thousands of nets can fit the first by
    chance. Returns False if no form fits."""
    base, new, base_sim, new_sim = patch.base, patch.new, patch.base_sim, patch.new_sim
    old = base_sim.value(target["base_net"])
    goal = new_sim.value(target["new_net"])

    if old & ~goal & MASK == 0:
        form, care_one, care_zero = "or", goal & ~old & MASK, MASK ^ goal
    elif goal & ~old & MASK == 0:
        form, care_one, care_zero = "and", goal, old & ~goal & MASK
    else:
        return False

    # The new signals are the leaves that the old logic of this register
    # reads in neither polarity
    old_reads = {canonical(base_sim.value(n))
                 for n in cone_reads(base, cone_cells(base, [target["base_net"]]))}
    new_cone = cone_cells(new, [target["new_net"]])
    literals = []
    for net in sorted(leaf_nets(new, cone_reads(new, new_cone))):
        if canonical(new_sim.value(net)) not in old_reads:
            literals.extend([(net, False), (net, True)])

    goal_check = patch.new_check.value(target["new_net"])
    old_check = patch.check(target["base_net"])

    def holds(literal_check, values):
        if form == "or":
            product = literal_check
            for value in values:
                product &= patch.check(patch.existing(value))
            return goal_check == old_check | product
        total = literal_check
        for value in values:
            total |= patch.check(patch.existing(value))
        return goal_check == old_check & total

    def candidates(literal):
        if form == "or":
            blocked = care_zero & literal
            pool = [v for v in patch.preferred + list(patch.by_signature) if not care_one & ~v & MASK]
            yield from ([q] for q in pool if not blocked & q)
            narrow = [q for q in pool if (q & blocked) != blocked]
            for index, q in enumerate(narrow):
                yield from ([q, r] for r in narrow[index + 1:] if not blocked & q & r)
        else:
            needed = care_one & ~literal & MASK
            pool = [v for v in patch.preferred + list(patch.by_signature) if not care_zero & v]
            yield from ([q] for q in pool if not needed & ~q & MASK)
            narrow = [q for q in pool if q & needed]
            for index, q in enumerate(narrow):
                yield from ([q, r] for r in narrow[index + 1:] if not needed & ~(q | r) & MASK)

    for net, inverted in literals:
        value = new_sim.value(net)
        literal = MASK ^ value if inverted else value
        if (form == "or" and care_one & ~literal & MASK) or (form == "and" and care_zero & literal):
            continue
        literal_check = patch.new_check.value(net) ^ (MASK if inverted else 0)
        found = None
        for tries, values in enumerate(candidates(literal)):
            if holds(literal_check, values):
                found = values
                break
            if tries > limit:
                break
        if found is None:
            continue

        for value_used in found:
            if value_used not in patch.preferred:
                patch.preferred.insert(0, value_used)
        master, inputs, keep = MERGE_CELLS[(form, len(found))]
        source = patch.build(net)
        if inverted:
            source = patch.existing(MASK ^ value) or patch.invert(source, MASK ^ value)
        pins = {inputs[0]: source}
        for pin, value_used in zip(inputs[1:], found):
            pins[pin] = patch.existing(value_used)
        pins[keep] = target["base_net"]
        output = patch.add_cell(master, pins, "Y", f"merged into {target['register']}", goal, goal_check)
        patch.connect(target["register"], "D", output)
        return True
    return False


# ==============================================================================
# Dead cells
# ==============================================================================

def apply_to_netlist(netlist, patch):
    for command in patch.commands:
        if command[0] in ("cell", "flop"):
            _, name, master, connections = command
            netlist.instances[name] = {"master": master, "pins": dict(connections)}
        elif command[0] == "connect":
            _, name, pin, net = command
            netlist.instances[name]["pins"][pin] = net
    netlist.index()


# Cells that the patch left without a load, and those behind them
def sweep(netlist, old_connections, protected):
    removed = []
    port_nets = netlist.port_nets
    candidates = {netlist.driver[net][0] for _, _, net in old_connections if net in netlist.driver}
    while candidates:
        name = candidates.pop()
        if name in protected or name not in netlist.instances or netlist.is_leaf_cell(name):
            continue
        if any(netlist.loads.get(n) or n in port_nets for _, n in netlist.pins_of(name, "output")):
            continue
        inputs = [n for _, n in netlist.pins_of(name, "input")]
        del netlist.instances[name]
        removed.append(name)
        netlist.index()
        candidates.update(netlist.driver[n][0] for n in inputs if n in netlist.driver)
    return removed


# ==============================================================================
# Main
# ==============================================================================

def tcl_word(text):
    return "{" + text + "}"


def write_patch(path, commands):
    with open(path, "w") as handle:
        for command in commands:
            kind = command[0]
            if kind == "net":
                handle.write(f"eco_net {tcl_word(command[1])}\n")
            elif kind in ("cell", "flop"):
                _, name, master, connections = command
                pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
                handle.write(f"eco_{kind} {tcl_word(name)} {master} {{{pins}}}\n")
            elif kind == "connect":
                _, name, pin, net = command
                handle.write(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}\n")
            elif kind == "remove":
                handle.write(f"eco_remove {tcl_word(command[1])}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--skip-ports", default="scan_out*", help="output ports left out of the check")
    parser.add_argument("--seed", default="eco")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    functions = Functions(cells)
    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)
    patch = Patch(base, new, arguments.seed, functions)

    # ----------------------------------------------------------------------
    # Changed and new registers
    # ----------------------------------------------------------------------
    base_registers = registers(base)
    new_registers = registers(new)
    changed = []
    added = []
    for key, name in sorted(new_registers.items()):
        new_data = new.instances[name]["pins"]["D"]
        if key not in base_registers:
            added.append(name)
            continue
        base_name = base_registers[key]
        base_data = base.instances[base_name]["pins"]["D"]
        if patch.base_sim.value(base_data) != patch.new_sim.value(new_data):
            changed.append({"register": base_name, "base_net": base_data, "new_net": new_data})
    missing = sorted(set(base_registers) - set(new_registers))

    for name in added:
        patch.new_register(name)

    # ----------------------------------------------------------------------
    # Rewired, then the new registers, then merged or copied
    # ----------------------------------------------------------------------
    solved, choice, context = substitute(patch, changed) if changed else ([], {}, None)
    if solved:
        rewire(patch, solved, choice, context)
    patch.finish_registers()

    how = {t["register"]: "rewired" for t in solved}
    for target in changed:
        if target["register"] in how:
            continue
        if merge_in(patch, target):
            how[target["register"]] = "merged"
        else:
            patch.connect(target["register"], "D", patch.build(target["new_net"]))
            how[target["register"]] = "copied"

    # ----------------------------------------------------------------------
    # Sweep and check on a third draw
    # ----------------------------------------------------------------------
    old_connections = [(c[1], c[2], base.instances[c[1]]["pins"].get(c[2]))
                       for c in patch.commands if c[0] == "connect"]
    apply_to_netlist(base, patch)
    protected = {c[1] for c in patch.commands if c[0] in ("cell", "flop")}
    removed = sweep(base, old_connections, protected)
    patch.commands.extend(["remove", name] for name in removed)

    skip = [re.compile(re.escape(p).replace("\\*", ".*") + "$") for p in arguments.skip_ports.split()]
    base_verify = Simulator(base, arguments.seed + ":verify", functions)
    new_verify = Simulator(new, arguments.seed + ":verify", functions)
    patched_registers = registers(base)
    mismatches = []
    for key, name in sorted(new_registers.items()):
        routed = patched_registers.get(key)
        if routed is None:
            mismatches.append(f"register {name} absent")
        elif base_verify.value(base.instances[routed]["pins"]["D"]) != new_verify.value(new.instances[name]["pins"]["D"]):
            mismatches.append(f"register {name}")
    routed_ports = base.output_ports()
    for port, new_net in sorted(new.output_ports().items()):
        if any(p.match(port) for p in skip):
            continue
        if port not in routed_ports:
            mismatches.append(f"port {port} absent")
        elif base_verify.value(routed_ports[port]) != new_verify.value(new_net):
            mismatches.append(f"port {port}")

    # ----------------------------------------------------------------------
    # Outputs
    # ----------------------------------------------------------------------
    write_patch(arguments.patch, patch.commands)
    with open(arguments.report, "w") as handle:
        handle.write(f"registers_changed       {len(changed)}\n")
        handle.write(f"registers_added         {len(added)}\n")
        handle.write(f"registers_missing       {len(missing)}\n")
        handle.write(f"rewired_by_substitution {len(solved)}\n")
        handle.write(f"cells_added             {len(patch.added)}\n")
        handle.write(f"cells_removed           {len(removed)}\n")
        handle.write(f"pins_rewired            {len(patch.rewired)}\n")
        handle.write(f"mismatches              {len(mismatches)}\n")
        for target in changed:
            handle.write(f"changed {target['register']} {how[target['register']]}\n")
        for name in added:
            handle.write(f"added {name}\n")
        for name in missing:
            handle.write(f"missing {name}\n")
        for inst, master, why in patch.added:
            handle.write(f"cell {inst} {master} {why}\n")
        for name in removed:
            handle.write(f"removed {name}\n")
        for miss in mismatches:
            handle.write(f"mismatch {miss}\n")
    if mismatches:
        raise SystemExit(f"eco_patch: {len(mismatches)} registers or ports differ after the patch")


if __name__ == "__main__":
    main()
