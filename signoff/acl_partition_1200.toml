# ==============================================================================
# acl_partition_1200.toml : sign-off configuration of the 1.2 GHz partition
# ==============================================================================

include = "signoff/acl_partition_1200.limits.toml"
design  = "designs/acl_partition_1200.json"

# The grade's flow build folder and release 1.0's; others are given with
# -D flow=PATH and -D base=PATH.
[vars]
flow = "build/flow1200"
base = "build/flow"

[files]
synth = "$flow/acl_partition/results/asap7/acl_partition/base/1_2_yosys.v"
odb   = "$flow/acl_partition/results/asap7/acl_partition/base/6_final.odb"
gds   = "$flow/acl_partition/results/asap7/acl_partition/base/6_final.gds"

# ------------------------------------------------------------------------------
# Release 1.0 footprint
# ------------------------------------------------------------------------------

[frozen]
start  = "$base/acl_partition/results/asap7/acl_partition/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = """The grade is a new implementation that must fit release 1.0's top \
floorplan, so that its views can replace the base partition's in all eight \
placements. Cells, wires and the clock tree are its own."""

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/acl_partition_1200.func.sdc"]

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
