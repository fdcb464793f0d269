# ==============================================================================
# tapcell.tcl : rows, taps and end caps around macros
# ==============================================================================

# A row segment under 14 um cannot hold taps 25 um apart and still keep every
# cell within the kit's tap distance, so such segments are removed and no
# cell can be placed in them (the top's channels between partitions).

tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width   14
