# ==============================================================================
# mtwara_acl_1200.toml : sign-off configuration of the 1.2 GHz top
# ==============================================================================

include  = ["signoff/mtwara_acl_1200.limits.toml", "signoff/mtwara_acl.bumps.toml"]
design   = "designs/mtwara_acl_1200.json"
patience = 4

# The grade's flow build folder, the layout's variant and release 1.0's
# build folder; others are given with -D flow=PATH, -D variant=eco (the
# layout after a repair round) and -D base=PATH.
[vars]
flow    = "build/flow1200"
variant = "base"
base    = "build/flow"

[files]
synth = "$flow/mtwara_acl/results/asap7/mtwara_acl/base/1_2_yosys.v"
odb   = "$flow/mtwara_acl/results/asap7/mtwara_acl/$variant/6_final.odb"
gds   = "$flow/mtwara_acl/results/asap7/mtwara_acl/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Release 1.0 footprint
# ------------------------------------------------------------------------------

[frozen]
start  = "$base/mtwara_acl/results/asap7/mtwara_acl/slew/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = """The grade keeps release 1.0's die, ports and port order, so that it \
drops into the same chip floorplan. Cells, wires and the clock tree are its own."""

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mtwara_acl_1200.func.sdc"]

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

[[macro]]
name   = "acl_partition"
lef    = "$flow/acl_partition/abstract/acl_partition.lef"
gds    = "$flow/acl_partition/results/asap7/acl_partition/base/6_final.gds"
lib    = { slow = "$flow/acl_partition/abstract/acl_partition_slow.lib", fast = "$flow/acl_partition/abstract/acl_partition_fast.lib", typical = "$flow/acl_partition/abstract/acl_partition_typical.lib" }
report = "build/signoff/acl_partition_1200/report.json"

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
