# ==============================================================================
# mtwara_acl.func.sdc : top-level constraints, functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

# The 1.2 GHz grade sets clock_period before it sources this file.
set period [expr {[info exists clock_period] ? $clock_period : 888.8}]

create_clock -name clk -period $period [get_ports clk]

set ctl_gate   [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_ctl_clock*]
set ctl_output [get_pins -of_objects $ctl_gate -filter "direction == output"]

# With both corners in one session, the timer gives a generated clock the
# slow corner's latency up to its source at the fast corner too, which
# would make the flow repair false hold misses into the control registers
# and hide real ones out of them. The flow therefore times the control
# registers on clk through the gate, with the multicycle paths below.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # ctl_clk is clk gated every other cycle by the control clock gate, whose
  # enable (ctl_clk_en) is high in the core cycle that ends at each ctl_clk edge.
  create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} $ctl_output
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==============================================================================
# Ports against clk
# ==============================================================================

set clk_inputs  [get_ports {key_* ctl_clk_en rst_n scan_in*}]
set test_inputs [get_ports {scan_en test_mode}]
set clk_outputs [get_ports {res_* scan_out*}]
set mean        [at_mean_arrival clk]

set_input_delay  {*}$mean -max 355 $clk_inputs
set_input_delay  {*}$mean -min 0   $clk_inputs
set_output_delay {*}$mean -max 400 $clk_outputs
set_output_delay {*}$mean -min 0   $clk_outputs

set_input_delay {*}$mean -max 355 $test_inputs
set_input_delay {*}$mean -min 0 $test_inputs

# The flow leaves the scan controls free. They change only in shift mode
# (10 ns), so their trees to every scan flop get two core cycles there.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_multicycle_path -setup -end 2 -from $test_inputs
  set_multicycle_path -hold  -end 1 -from $test_inputs
}

# ==============================================================================
# AXI4-Lite against ctl_clk
# ==============================================================================

set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set mean [at_mean_arrival ctl_clk]
} else {
  set mean [at_mean_arrival clk]

  # The control registers are the scan flops below the gate, found through
  # the clock buffers. The tree builder's dummy loads drive no net.
  set ctl_registers {}
  set nets [get_nets -of_objects $ctl_output]
  while {[llength $nets]} {
    set loads [get_pins -of_objects $nets -filter "direction == input"]
    set nets  {}
    foreach cell [get_cells -of_objects $loads] {
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$net ne "NULL"} {
          lappend nets $net
        }
      } elseif {[string match SDF* $master]} {
        lappend ctl_registers $cell
      }
    }
  }

  # Flow only: the control registers and the AXI ports take every other clk
  # edge, as ctl_clk does, so their paths get two core cycles.
  set_multicycle_path -setup -end 2 -from $axi_inputs
  set_multicycle_path -hold  -end 1 -from $axi_inputs
  # Flow only: AXI outputs leave control registers, which ctl_clk clocks
  # every other core cycle.
  set_multicycle_path -setup -end 2 -to $axi_outputs
  set_multicycle_path -hold  -end 1 -to $axi_outputs
  # Flow only: paths between control registers span one ctl_clk period.
  set_multicycle_path -setup -end 2 -from $ctl_registers -to $ctl_registers
  set_multicycle_path -hold  -end 1 -from $ctl_registers -to $ctl_registers
}

set_input_delay  {*}$mean -max 980 $axi_inputs
set_input_delay  {*}$mean -min 0   $axi_inputs
set_output_delay {*}$mean -max 980 $axi_outputs
set_output_delay {*}$mean -min 0   $axi_outputs
