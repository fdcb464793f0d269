#!/usr/bin/env python3
# ==============================================================================
# spoil.py : hash cone with one XOR input moved to a key bit
# ==============================================================================

# Writes a copy of a synthesized netlist in which the first XOR or XNOR on the
# walk down from the register's data pin reads, on its pin A, a key register
# (kb_data_p0) that the register's cone does not read. The register's next
# state then differs for certain.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../../scripts"))
import check_cones
from eco_patch import cone_cells, cone_reads

parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--register", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

cells = check_cones.read_liberty(arguments.liberty)
cones = check_cones.Cones(check_cones.read_netlist(arguments.synth, cells, "synth"), cells, {}, "synth")
netlist = cones.netlist
data = netlist.instances[cones.registers[arguments.register]]["pins"]["D"]

# First XOR gate below the data pin
cone = cone_cells(netlist, [data])
stack = [data]
target = None
while stack and target is None:
    name, _ = netlist.driver[stack.pop(0)]
    if re.match(r"X(N)?OR2", netlist.instances[name]["master"]):
        target = name
    else:
        stack.extend(net for _, net in netlist.pins_of(name, "input") if netlist.driver.get(net, ("",))[0] in cone)
if target is None:
    raise SystemExit(f"spoil: no XOR gate in the cone of {arguments.register}")

# A key bit outside the cone
reads = cone_reads(netlist, cone)
key = None
for bit in range(128):
    name = cones.registers[f"kb_data_p0[{bit}]"]
    output = [net for _, net in netlist.pins_of(name, "output")][0]
    if output not in reads:
        key = output
        break
if key is None:
    raise SystemExit(f"spoil: every key bit is read by the cone of {arguments.register}")

# Escaped names keep their backslash and closing blank in the text
old = netlist.instances[target]["pins"]["A"]
written = key if re.fullmatch(r"[A-Za-z_][\w$]*", key) else f"\\{key} "
with open(arguments.synth) as handle:
    text = handle.read()
master = netlist.instances[target]["master"]
head = re.search(re.escape(master) + r"\s+\\?" + re.escape(target) + r"\s*\(", text)
end = text.index(";", head.end())
statement, count = re.subn(r"\.A\(\s*\\?" + re.escape(old) + r"\s*\)", lambda _: f".A({written})",
                           text[head.end():end])
if count != 1:
    raise SystemExit(f"spoil: pin A of {target} not found")
with open(arguments.out, "w") as handle:
    handle.write(text[:head.end()] + statement + text[end:])
print(f"spoil: {target}/A moved from {old} to {key}")
