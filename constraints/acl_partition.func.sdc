# ==============================================================================
# acl_partition.func.sdc : partition constraints, functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clock
# ==============================================================================

# The 1.2 GHz grade sets clock_period before it sources this file.
set period [expr {[info exists clock_period] ? $clock_period : 888.8}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ==============================================================================
# Scan controls
# ==============================================================================

# The flow sets FLOW_SCAN_FREE and leaves both controls free, so that shift
# paths get hold repair in the same run. Sign-off holds them off here.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off.
  set_case_analysis 0 [get_ports test_mode]
}

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models exist only at the typical corner, so they get 10% each way.
# Their setup and hold checks are lengthened by 10% as well, setup by the
# late derate and hold by the early one.
foreach sram {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$sram]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$sram]
}

# ==============================================================================
# Port environment
# ==============================================================================

# Timing views are written without a driver, because write_timing_model
# would count its delay into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ==============================================================================
# Ports against clk
# ==============================================================================

# Every data port meets a register at the pin edge, and the top keeps 60% of
# the period, counted from the mean clock arrival.
set outside     [expr {0.6 * $period}]
set inputs      [get_ports {kb_* up_* rst_n scan_in*}]
set test_inputs [get_ports {scan_en test_mode}]
set outputs     [all_outputs]
set mean        [at_mean_arrival clk]

set_input_delay  {*}$mean -max $outside $inputs
set_input_delay  {*}$mean -min 0        $inputs
set_output_delay {*}$mean -max $outside $outputs
set_output_delay {*}$mean -min 0        $outputs

set_input_delay {*}$mean -max $outside $test_inputs
set_input_delay {*}$mean -min 0 $test_inputs

# The flow leaves the scan controls free. They change only in shift mode
# (10 ns), so their trees to every scan flop get two core cycles there.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_multicycle_path -setup -end 2 -from $test_inputs
  set_multicycle_path -hold  -end 1 -from $test_inputs
}
