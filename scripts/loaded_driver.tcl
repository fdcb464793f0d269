# ==============================================================================
# loaded_driver.tcl : test for a driver with a load
# ==============================================================================

# A driver whose net has no load needs no parasitics (an unused port bit).
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  set found 0
  set pins [$pin connected_pin_iterator]
  while {!$found && [$pins has_next]} {
    set found [[$pins next] is_load]
  }
  $pins finish
  return $found
}
