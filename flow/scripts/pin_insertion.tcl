# ==============================================================================
# pin_insertion.tcl : clock insertion at the partition's pin registers
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The scan controls are held off as in sign-off's functional mode, because
# scan_en reaches every register. The clock port keeps the constraints' own
# driver. Measured so on run 10, the pin registers' mean arrival matched the
# flat timing of run 15 within 1.5 ps at both corners, and with an ideal
# edge at the pin it came out 35 ps early at the slow corner.
unset -nocomplain ::env(FLOW_SCAN_FREE) ::env(TIMING_VIEW)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# ==============================================================================
# Pin registers
# ==============================================================================

# Every path through a partition pin starts or ends on the register at that
# pin, so these registers, and not the tree as a whole, are what the top
# must balance against. The model's clock tree path spans all registers and
# came out about 50 ps early against the flat timing of run 15.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

set clock_pins {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock_path [$path_end target_clk_path]
  if {$clock_path ne "NULL" && $clock_path ne ""} {
    dict set clock_pins [get_full_name [$clock_path pin]] [$clock_path pin]
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set launch ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![sta::is_clock $pin]} {
      break
    }
    set launch $pin
  }
  if {$launch ne ""} {
    dict set clock_pins [get_full_name $launch] $launch
  }
}

# ==============================================================================
# Mean arrival
# ==============================================================================

# Midway between the early and late arrival, as the top's balance counts a
# branch.
set sum   0.0
set count 0
dict for {name pin} $clock_pins {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 541 "no clock arrival at $name"
  }
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} {
  utl::error FLW 542 "no register found on a port path"
}

set corner $::env(CORNERS)
set views  $::env(RESULTS_DIR)/../../../../abstract
set mean   [expr {$sum / $count}]
set file   [open $views/$::env(DESIGN_NAME)_$corner.insertion w]
puts $file [format "%.1f" $mean]
close $file
utl::info FLW 543 [format "%s corner: %d pin registers, mean clock arrival %.1f ps" $corner $count $mean]
