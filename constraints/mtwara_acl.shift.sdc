# ==============================================================================
# mtwara_acl.shift.sdc : top-level constraints, scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk -period 10000 [get_ports clk]

set ctl_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_ctl_clock*]
# scan_en holds the control clock gate open, so ctl_clk follows clk.
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 3} \
  [get_pins -of_objects $ctl_gate -filter "direction == output"]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

set clk_inputs  [get_ports {key_* ctl_clk_en rst_n test_mode scan_en scan_in*}]
set clk_outputs [get_ports {res_* scan_out*}]
set mean        [at_mean_arrival clk]

set_input_delay  {*}$mean -max 3000 $clk_inputs
set_input_delay  {*}$mean -min 0    $clk_inputs
set_output_delay {*}$mean -max 3000 $clk_outputs
set_output_delay {*}$mean -min 0    $clk_outputs

# ==============================================================================
# AXI4-Lite against ctl_clk
# ==============================================================================

set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set mean        [at_mean_arrival ctl_clk]

set_input_delay  {*}$mean -max 3000 $axi_inputs
set_input_delay  {*}$mean -min 0    $axi_inputs
set_output_delay {*}$mean -max 3000 $axi_outputs
set_output_delay {*}$mean -min 0    $axi_outputs
