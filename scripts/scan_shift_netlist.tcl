# ==============================================================================
# scan_shift_netlist.tcl : netlist of a placed or routed database
# ==============================================================================

# Run as: SCAN_ODB=X.odb SCAN_NETLIST=Y.v openroad -no_splash -exit scripts/scan_shift_netlist.tcl

if {![file readable $::env(SCAN_ODB)]} {
  puts stderr "scan_shift_netlist: cannot read $::env(SCAN_ODB)"
  exit 1
}
read_db $::env(SCAN_ODB)
file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog $::env(SCAN_NETLIST).partial
file rename -force $::env(SCAN_NETLIST).partial $::env(SCAN_NETLIST)
