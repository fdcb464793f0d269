# ==============================================================================
# late_change_odb.tcl : top database on the changed partition's abstract
# ==============================================================================

# The slew round's database holds the base partition's abstract as the master
# of every placement. The changed partition has other obstructions on M2 to
# M6, so the top's database is read again from its DEF with the changed
# abstract, and every wire and placement stays as routed.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

read_def $::env(RESULTS_DIR)/6_final.def

# A DEF carries no core area, so it is taken from the slew round's database,
# whose rows cover only the strip.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(LATE_CHANGE_START)
set core [[[$start_db getChip] getBlock] getCoreArea]
[ord::get_db_block] setCoreArea $core

# Abstract in use
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster acl_partition]
set count  0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    incr count
  }
}
if {$count != 8} {
  error "expected 8 placements of acl_partition, found $count"
}
puts "acl_partition: [llength [$master getObstructions]] obstructions in the abstract, $count placements"

write_db $::env(RESULTS_DIR)/6_final.odb
