# ==============================================================================
# mtwara_acl_1200.func.sdc : functional constraints of the 1.2 GHz grade
# ==============================================================================

# Clocks, ports and derates are those of release 1.0 at the grade's period.
# The flow reads a copy of this file from its results folder, so the 1.0
# file is then found under the project root.
set clock_period 833.3
set constraints [file dirname [info script]]
if {![file exists $constraints/mtwara_acl.func.sdc]} {
  set constraints $::env(PROJECT_ROOT)/constraints
}
source $constraints/mtwara_acl.func.sdc
unset clock_period constraints
