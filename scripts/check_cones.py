#!/usr/bin/env python3
# ==============================================================================
# check_cones.py : BDD proof of register next states across netlists
# ==============================================================================

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../flow/scripts"))
import eco_patch
from eco_patch import Functions, Netlist, compile_function, group_body, plain, registers

NODE_LIMIT = 2000000
TIME_LIMIT = 120.0


class Failure(Exception):
    pass


class Limit(Exception):
    pass


# ==============================================================================
# BDD
# ==============================================================================

# Nodes are indices, 0 and 1 the constants. The constants sit below every
# variable level.
class Manager:
    def __init__(self, variables, node_limit, deadline):
        self.variables = variables
        self.level = [len(variables), len(variables)]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.computed = {}
        self.node_limit = node_limit
        self.deadline = deadline
        self.calls = 0

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        index = self.unique.get(key)
        if index is None:
            index = len(self.level)
            if index >= self.node_limit:
                raise Limit(f"node limit {self.node_limit} reached")
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = index
        return index

    def variable(self, level):
        return self.node(level, 0, 1)

    def cofactors(self, node, level):
        if self.level[node] != level:
            return node, node
        return self.low[node], self.high[node]

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        result = self.computed.get(key)
        if result is not None:
            return result

        self.calls += 1
        if self.calls % 65536 == 0 and time.monotonic() > self.deadline:
            raise Limit("time limit reached")

        top = min(self.level[f], self.level[g], self.level[h])
        f0, f1 = self.cofactors(f, top)
        g0, g1 = self.cofactors(g, top)
        h0, h1 = self.cofactors(h, top)
        result = self.node(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.computed[key] = result
        return result

    def size(self, root):
        seen = set()
        stack = [root]
        while stack:
            node = stack.pop()
            if node < 2 or node in seen:
                continue
            seen.add(node)
            stack.extend((self.low[node], self.high[node]))
        return len(seen)

    # One path to the constant 1, as leaf values; leaves off the path are free
    def satisfy(self, root):
        assignment = []
        node = root
        while node > 1:
            name = self.variables[self.level[node]]
            if self.low[node] != 0:
                assignment.append((name, 0))
                node = self.low[node]
            else:
                assignment.append((name, 1))
                node = self.high[node]
        return assignment


# Liberty functions compiled by eco_patch run on these, with M the constant 1
class Bit:
    __slots__ = ("manager", "node")

    def __init__(self, manager, node):
        self.manager = manager
        self.node = node

    def other(self, value):
        if isinstance(value, Bit):
            return value.node
        if value in (0, 1):
            return value
        raise Failure(f"constant {value!r} in a cell function")

    def __and__(self, value):
        return Bit(self.manager, self.manager.ite(self.node, self.other(value), 0))

    def __or__(self, value):
        return Bit(self.manager, self.manager.ite(self.node, 1, self.other(value)))

    def __xor__(self, value):
        other = self.other(value)
        return Bit(self.manager, self.manager.ite(self.node, self.manager.ite(other, 0, 1), other))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


# ==============================================================================
# Liberty
# ==============================================================================

# eco_patch reads pin functions only, so the flip-flop group is added here
read_functions = eco_patch.read_cell


def read_cell(body):
    cell = read_functions(body)
    found = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if found:
        group = group_body(body, found.end())
        next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", group)
        asynchronous = re.search(r"\b(clear|preset)\s*:", group)
        cell["ff"] = {
            "state": found.group(1),
            "inverse": found.group(2),
            "next_state": next_state.group(1) if next_state else None,
            "asynchronous": bool(asynchronous),
        }
    return cell


eco_patch.read_cell = read_cell


def read_liberty(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no Liberty file {path}")
    cells = eco_patch.read_liberty(paths)
    for name, cell in cells.items():
        flop = cell.get("ff")
        if flop is None or flop["next_state"] is None:
            continue
        flop["function"] = compile_function(flop["next_state"])
        flop["inputs"] = list(dict.fromkeys(re.findall(r"[A-Za-z_]\w*", flop["next_state"])))

        # Stored polarity: the next state with every other input low is D or !D
        levels = [flop["function"]({pin: int(pin == "D" and value) for pin in flop["inputs"]}, 1)
                  for value in (0, 1)]
        flop["inverted"] = {(0, 1): 0, (1, 0): 1}.get(tuple(levels))
    return cells


# ==============================================================================
# Netlists
# ==============================================================================

split_statements = eco_patch.split_statements


# Every statement must be a declaration, a plain assign or an instance whose
# pins were all read, since eco_patch passes over any other statement.
def read_netlist(path, cells, role):
    if not os.path.isfile(path):
        raise Failure(f"no {role} netlist {path}")
    statements = []

    def recording(text):
        found = split_statements(text)
        statements.extend(found)
        statements.append(text[text.rfind(";") + 1:])
        return found

    eco_patch.split_statements = recording
    try:
        netlist = Netlist(path, cells)
    except SystemExit as error:
        raise Failure(f"{role} netlist: {error}")
    finally:
        eco_patch.split_statements = split_statements

    simple = r"\s*(?:\\\S+|[A-Za-z_][\w$.\[\]]*|\d*'[bh][01]+)\s*"
    for statement in statements:
        statement = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S).strip()
        if not statement or re.match(r"(input|output|inout|wire|module|endmodule)\b", statement):
            continue
        if statement.startswith("assign"):
            if re.fullmatch(r"assign" + simple + "=" + simple, statement):
                continue
            raise Failure(f"{role} netlist: unread statement '{statement[:80]}'")
        instance = re.match(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", statement)
        name = plain(instance.group(2)) if instance else None
        if name not in netlist.instances:
            raise Failure(f"{role} netlist: unread statement '{statement[:80]}'")
        connections = statement[instance.end():]
        written = set(re.findall(r"\.\s*(\w+)\s*\(", connections))
        unconnected = set(re.findall(r"\.\s*(\w+)\s*\(\s*\)", connections))
        read = {re.sub(r"\[\d+\]$", "", pin) for pin in netlist.instances[name]["pins"]}
        if written != read | unconnected:
            raise Failure(f"{role} netlist: pins of {name} unread")
    return netlist


# Registers go by their instance name without Yosys's cell type ($_DFF_P_,
# $_SDFFE_PP0P_), which is how the sign-off command lists them.
def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# Input values of one instance, each built when its function first reads it
class Pins(dict):
    def __init__(self, cones, name, read):
        super().__init__()
        self.cones = cones
        self.name = name
        self.read = read

    def __missing__(self, pin):
        net = self.cones.netlist.instances[self.name]["pins"].get(pin)
        if net is None:
            raise Failure(f"{self.cones.role} netlist: {self.name}/{pin} is unconnected")
        self[pin] = self.read(net)
        return self[pin]


# Each leaf is named alike in both netlists: a register by its name, a port,
# or the output pin of a macro, latch or clock gate.
class Cones:
    def __init__(self, netlist, cells, holds, role):
        self.netlist = netlist
        self.cells = cells
        self.functions = Functions(cells)
        self.holds = holds
        self.role = role
        self.registers = {}
        for name in registers(netlist).values():
            if register_name(name) in self.registers:
                raise Failure(f"{role} netlist: two registers named {register_name(name)}")
            self.registers[register_name(name)] = name

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in self.holds:
                return None
            if self.netlist.ports.get(net) == "input":
                return f"port {net}"
            raise Failure(f"{self.role} netlist: net {net} has no driver")
        name, pin = driver
        if not self.netlist.is_leaf_cell(name):
            return None
        if "ff" in self.cells[self.netlist.instances[name]["master"]]:
            return f"register {register_name(name)}"
        return f"pin {name}/{pin}"

    def flop(self, key):
        name = self.registers[key]
        master = self.netlist.instances[name]["master"]
        flop = self.cells[master].get("ff")
        if flop is None or "function" not in flop or flop["asynchronous"]:
            raise Failure(f"{self.role} netlist: {name} ({master}) is no synchronous flip-flop")
        if flop["inverted"] is None:
            raise Failure(f"{self.role} netlist: {master} stores neither D nor its inverse")
        return name, flop

    def input_nets(self, name, pins):
        connected = self.netlist.instances[name]["pins"]
        return [connected[pin] for pin in pins if pin in connected]

    # Leaves in the order that a depth-first walk from the data pin meets them
    def order(self, key, found):
        name, flop = self.flop(key)
        stack = list(reversed(self.input_nets(name, flop["inputs"])))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                found.setdefault(leaf, len(found))
                continue
            driver = self.netlist.driver.get(net)
            if driver is None:
                continue
            cell = self.cells[self.netlist.instances[driver[0]]["master"]]
            pins = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            stack.extend(reversed(self.input_nets(driver[0], pins)))

    def next_state(self, key, manager, levels):
        one = Bit(manager, 1)
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            leaf = self.leaf(net)
            if net in ("1'b0", "1'b1"):
                result = Bit(manager, int(net == "1'b1"))
            elif leaf is None and net not in self.netlist.driver:
                result = Bit(manager, self.holds[net])
            elif leaf is None:
                name, pin = self.netlist.driver[net]
                result = self.functions(self.netlist.instances[name]["master"], pin)(Pins(self, name, value), one)
            elif leaf.startswith("register "):
                name, pin = self.netlist.driver[net]
                master = self.netlist.instances[name]["master"]
                flop = self.cells[master]["ff"]
                if flop.get("inverted") is None:
                    raise Failure(f"{self.role} netlist: {master} has no next state of D or !D")
                state = Bit(manager, manager.variable(levels[leaf])) ^ flop["inverted"]
                result = self.functions(master, pin)({flop["state"]: state, flop["inverse"]: state ^ one}, one)
            else:
                result = Bit(manager, manager.variable(levels[leaf]))
            memo[net] = result if isinstance(result, Bit) else Bit(manager, result)
            return memo[net]

        name, flop = self.flop(key)
        result = flop["function"](Pins(self, name, value), one) ^ flop["inverted"]
        return result.node if isinstance(result, Bit) else result


# ==============================================================================
# Register lists
# ==============================================================================

def read_points(path):
    if not os.path.isfile(path):
        raise Failure(f"no points file {path}")
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            found = re.fullmatch(r"undecided\s+registers\s+(\S+)\s*", line)
            if not found:
                raise Failure(f"points file line {number} unread: {line.strip()}")
            names.append(found.group(1))
    return names


# A pattern takes * as its only wildcard, so that bit indices stay literal
def expand(patterns, first, second):
    known = sorted(set(first) | set(second))
    names = []
    missing = []
    for pattern in patterns:
        if "*" not in pattern:
            names.append(pattern)
            continue
        expression = re.compile(re.escape(pattern).replace("\\*", ".*") + "$")
        matched = [name for name in known if expression.match(name)]
        if not matched:
            missing.append(pattern)
        names.extend(matched)
    return list(dict.fromkeys(names)), missing


# ==============================================================================
# Main
# ==============================================================================

def prove(key, layout, synth, node_limit, time_limit):
    found = {}
    layout.order(key, found)
    synth.order(key, found)
    variables = list(found)
    manager = Manager(variables, node_limit, time.monotonic() + time_limit)
    try:
        first = layout.next_state(key, manager, found)
        second = synth.next_state(key, manager, found)
    except Limit as limit:
        return "UNDECIDED", f"{limit} with {len(variables)} leaves, {len(manager.level)} nodes"
    if first == second:
        return "PROVED", f"{len(variables)} leaves, {manager.size(first)} nodes"
    difference = manager.ite(first, manager.ite(second, 0, 1), second)
    assignment = manager.satisfy(difference)
    layout_value = evaluate(manager, first, assignment)
    ones = ", ".join(name.split(" ", 1)[1] for name, bit in assignment if bit)
    leaves = f"{ones} at 1 and every other leaf at 0" if ones else "every leaf at 0"
    return "DIFFERS", f"layout {layout_value} synth {1 - layout_value} with {leaves}"


def evaluate(manager, node, assignment):
    values = dict(assignment)
    while node > 1:
        bit = values.get(manager.variables[manager.level[node]], 0)
        node = manager.high[node] if bit else manager.low[node]
    return node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="layout netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", help="register list in the sign-off command's points format")
    parser.add_argument("--registers", nargs="+", default=[], help="register names, * as wildcard")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--node-limit", type=int, default=NODE_LIMIT)
    parser.add_argument("--time-limit", type=float, default=TIME_LIMIT, help="seconds per register")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = time.monotonic()
    lines = []
    status = "FAIL"

    # A run that is stopped leaves a failing report behind
    with open(arguments.report, "w") as handle:
        handle.write("check_cones: FAIL (run did not finish)\n")
    try:
        holds = {}
        for hold in arguments.hold:
            found = re.fullmatch(r"(\S+)=([01])", hold)
            if not found:
                raise Failure(f"hold {hold} is not PORT=0 or PORT=1")
            holds[found.group(1)] = int(found.group(2))

        patterns = list(arguments.registers)
        if arguments.points:
            patterns.extend(read_points(arguments.points))
        if not patterns:
            raise Failure("no registers listed")

        cells = read_liberty(arguments.liberty)
        layout = Cones(read_netlist(arguments.layout, cells, "layout"), cells, holds, "layout")
        synth = Cones(read_netlist(arguments.synth, cells, "synth"), cells, holds, "synth")
        for port in holds:
            for cones in (layout, synth):
                if port not in cones.netlist.ports:
                    raise Failure(f"held port {port} not in the {cones.role} netlist")
        lines.append(f"layout    {arguments.layout}")
        lines.append(f"synth     {arguments.synth}")
        lines.append(f"points    {arguments.points or 'none'}")
        lines.append(f"patterns  {' '.join(arguments.registers) or 'none'}")
        lines.append(f"hold      {' '.join(arguments.hold) or 'none'}")
        lines.append(f"read_time {time.monotonic() - start:.1f} s")

        names, unmatched = expand(patterns, layout.registers, synth.registers)
        results = {}
        for pattern in unmatched:
            results[pattern] = ("MISSING", "matches no register")
        for name in names:
            absent = [c.role for c in (layout, synth) if name not in c.registers]
            if absent:
                results[name] = ("MISSING", f"not in the {' or '.join(absent)} netlist")
                continue
            began = time.monotonic()
            verdict, detail = prove(name, layout, synth, arguments.node_limit, arguments.time_limit)
            results[name] = (verdict, f"{detail}, {time.monotonic() - began:.2f} s")

        width = max(len(name) for name in results)
        for name, (verdict, detail) in results.items():
            lines.append(f"{verdict:<9}  {name:<{width}}  {detail}")
        counts = {v: sum(1 for r in results.values() if r[0] == v)
                  for v in ("PROVED", "DIFFERS", "UNDECIDED", "MISSING")}
        summary = ", ".join(f"{count} {verdict.lower()}" for verdict, count in counts.items())
        lines.append(f"run_time  {time.monotonic() - start:.1f} s")
        status = "PASS" if counts["PROVED"] == len(results) else "FAIL"
        lines.append(f"check_cones: {status} ({summary})")
    except Failure as error:
        lines.append(f"check_cones: FAIL ({error})")
    except OSError as error:
        lines.append(f"check_cones: FAIL ({error})")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
