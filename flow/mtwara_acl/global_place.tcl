# ==============================================================================
# global_place.tcl : mouth registers and scan chains after global placement
# ==============================================================================

set here [file dirname [info script]]
source $here/mouth.tcl
source $here/../scripts/scan_stitch.tcl
