# ==============================================================================
# check_views.tcl : partition pins and outline of base and ECO views
# ==============================================================================

# Run from the project root with tclsh:
#   VIEWS_BASE=build/views/base/acl_partition VIEWS_ECO=build/views/eco/acl_partition \
#   VIEWS_OUT=build/checks/views tclsh scripts/check_views.tcl

set base $::env(VIEWS_BASE)
set eco  $::env(VIEWS_ECO)
set out  $::env(VIEWS_OUT)

file mkdir $out
set summary [open $out/views.txt w]
set check_title "views"
source [file join [file dirname [info script]] check_report.tcl]

proc rows {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [split [string trimright $text "\n"] "\n"]
}

# PIN sections of a LEF, signal and supply
# The order of PIN statements in a LEF carries no meaning, and the
# abstract writer puts the supply pins first in one run and last in
# another, so sections are compared by pin name.
proc pin_sections {file} {
  set sections {}
  set name ""
  foreach row [rows $file] {
    if {[regexp {^\s*PIN\s+(\S+)} $row -> found]} {
      set name $found
    }
    if {$name ne ""} {
      dict lappend sections $name [string trim $row]
    }
    if {[regexp {^\s*END\s} $row] && ![regexp {^\s*END\s*$} $row]} {
      set name ""
    }
  }
  set ordered {}
  foreach name [lsort [dict keys $sections]] {
    lappend ordered {*}[dict get $sections $name]
  }
  return $ordered
}

# Outline lines of the macro in a LEF
proc outline {file} {
  set found {}
  set inside 0
  foreach row [rows $file] {
    if {[regexp {^MACRO\s+acl_partition\s*$} $row]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY)\s} $row]} {
      lappend found [string trimright [string trim $row] " ;"]
    } elseif {$inside && [regexp {^\s*PIN\s} $row]} {
      break
    }
  }
  return $found
}

line "partition views, base $base, ECO $eco"

foreach file {acl_partition.pins.txt acl_partition.lef} {
  foreach side [list $base $eco] {
    if {![file readable $side/$file]} {
      fail "missing $side/$file"
    }
  }
}
if {[llength $failures]} {
  finish
}

# ==============================================================================
# Pin order
# ==============================================================================

set before [rows $base/acl_partition.pins.txt]
set after  [rows $eco/acl_partition.pins.txt]
set pins   [llength [lsearch -all -not -regexp $before {^#}]]
if {$pins == 0} {
  fail "$base/acl_partition.pins.txt lists no pin"
}
set differing 0
for {set index 0} {$index < max([llength $before], [llength $after])} {incr index} {
  set old [lindex $before $index]
  set new [lindex $after $index]
  if {$old ne $new} {
    if {[incr differing] <= 8} {
      line "      line [expr {$index + 1}] base: $old"
      line "      line [expr {$index + 1}] ECO:  $new"
    }
  }
}
if {$differing} {
  fail "pin order differs on $differing lines"
} else {
  line "pins  $pins pins, the same in both"
}

# ==============================================================================
# Outline
# ==============================================================================

set before [outline $base/acl_partition.lef]
set after  [outline $eco/acl_partition.lef]
if {![llength [lsearch -all -regexp $before {^SIZE }]]} {
  fail "$base/acl_partition.lef has no SIZE for acl_partition"
} elseif {$before ne $after} {
  fail "LEF outline differs: base {[join $before {; }]}, ECO {[join $after {; }]}"
} else {
  line "lef   [join $before {; }]"
}

# ==============================================================================
# LEF pins
# ==============================================================================

set before [pin_sections $base/acl_partition.lef]
set after  [pin_sections $eco/acl_partition.lef]
set count  [llength [lsearch -all -regexp $before {^PIN }]]
if {$count == 0} {
  fail "$base/acl_partition.lef has no PIN"
} elseif {$before ne $after} {
  set index 0
  while {[lindex $before $index] eq [lindex $after $index]} {
    incr index
  }
  fail "LEF pins differ, first at base {[lindex $before $index]}, ECO {[lindex $after $index]}"
} else {
  line "lef   $count pins with the same shapes"
}

finish
