# ==============================================================================
# acl_partition_eco.toml : sign-off configuration of the changed partition
# ==============================================================================

include = "signoff/acl_partition.limits.toml"
design  = "designs/acl_partition_eco.json"

# The flow build folders of the change and of its signed-off base; others
# are given with -D flow=PATH and -D base=PATH.
[vars]
flow = "build/flow"
base = "build/flow"

[files]
synth = "$flow/acl_partition_eco/results/asap7/acl_partition/eco/1_2_yosys.v"
odb   = "$flow/acl_partition_eco/results/asap7/acl_partition/eco/6_final.odb"
gds   = "$flow/acl_partition_eco/results/asap7/acl_partition/eco/6_final.gds"

# ------------------------------------------------------------------------------
# Late change
# ------------------------------------------------------------------------------

[frozen]
start  = "$base/acl_partition/results/asap7/acl_partition/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["place3790"]
reason = """The late change lands as an ECO on the signed-off layout, so that all \
eight placements at the top keep their outline, pins and SRAMs. Only new \
cells are placed, and no start cell moves. The placement buffer place3790 \
fed only the old hit inputs of the priority select and is removed with them."""

[[goal]]
figure = "cells_added"
max    = 160

[[goal]]
figure = "nets_rerouted"
max    = 200

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/acl_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acl_partition.shift.sdc"]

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

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement"

# ------------------------------------------------------------------------------
# Partition port budgets
# ------------------------------------------------------------------------------

# The top keeps 60% of the period outside each partition pin, counted from
# the mean clock arrival, and the partition's register at the pin has 40%.
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
