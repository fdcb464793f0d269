# ==============================================================================
# acl_partition.shift.sdc : partition constraints, scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ==============================================================================
# Scan controls
# ==============================================================================

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode is on.
set_case_analysis 1 [get_ports test_mode]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==============================================================================
# Ports against clk
# ==============================================================================

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set mean    [at_mean_arrival clk]

set_input_delay  {*}$mean -max 3000 $inputs
set_input_delay  {*}$mean -min 0    $inputs
set_output_delay {*}$mean -max 3000 $outputs
set_output_delay {*}$mean -min 0    $outputs
