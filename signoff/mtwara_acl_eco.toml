# ==============================================================================
# mtwara_acl_eco.toml : sign-off configuration of the top with changed partitions
# ==============================================================================

include  = ["signoff/mtwara_acl.limits.toml", "signoff/mtwara_acl.bumps.toml"]
design   = "designs/mtwara_acl_eco.json"
patience = 4

# The flow build folder; another is given with -D flow=PATH.
[vars]
flow = "build/flow"

# The late change keeps the partition's outline and pins, so the top keeps
# the routed layout of its clock round. Its database takes the changed
# partition's abstract and its GDS the changed partition's GDS.
[files]
synth = "$flow/mtwara_acl/results/asap7/mtwara_acl/base/1_2_yosys.v"
odb   = "$flow/mtwara_acl/results/asap7/mtwara_acl/late_change/6_final.odb"
gds   = "$flow/mtwara_acl/results/asap7/mtwara_acl/late_change/6_final.gds"

[frozen]
start  = "$flow/mtwara_acl/results/asap7/mtwara_acl/clock/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "netlist"]
reason = "the top is timed again on the changed partition's views and keeps its signed-off layout"

# The top itself takes no cell for the change.
[[goal]]
figure = "cells_added"
max    = 0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mtwara_acl.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtwara_acl.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

# The kit's model of this register file has other ports than its LEF.
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# The changed partition, judged by its own run
[[macro]]
name   = "acl_partition"
lef    = "$flow/acl_partition_eco/abstract/acl_partition.lef"
gds    = "$flow/acl_partition_eco/results/asap7/acl_partition/eco/6_final.gds"
lib    = { slow = "$flow/acl_partition_eco/abstract/acl_partition_slow.lib", fast = "$flow/acl_partition_eco/abstract/acl_partition_fast.lib", typical = "$flow/acl_partition_eco/abstract/acl_partition_typical.lib" }
report = "build/signoff/acl_partition_eco/report.json"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always low"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so address bits 1:0 are ignored"
