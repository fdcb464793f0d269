#!/usr/bin/env python3
# ==============================================================================
# spoil.py : eco_patch.py with one new register fed from a wrong net
# ==============================================================================

# Takes eco_patch.py's arguments. The first new register's data input is
# moved to the second one's data net before the patched netlist is checked,
# so the run must stop with registers that differ.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../../flow/scripts"))
import eco_patch

finish_registers = eco_patch.Patch.finish_registers


def spoiled(patch):
    finish_registers(patch)
    flops = [command for command in patch.commands if command[0] == "flop"]
    flops[0][3]["D"] = flops[1][3]["D"]


eco_patch.Patch.finish_registers = spoiled
eco_patch.main()
