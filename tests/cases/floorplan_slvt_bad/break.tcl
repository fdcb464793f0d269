# ==============================================================================
# break.tcl : placed partition with too many SLVT cells
# ==============================================================================

# Run from the project root after partition-place:
#   openroad -no_splash -exit tests/cases/floorplan_slvt_bad/break.tcl
#   FLOORPLAN_ODB=build/checks/bad/floorplan_slvt/3_place.odb \
#     openroad -no_splash -exit scripts/check_floorplan.tcl    (must fail)

read_db build/flow/acl_partition/results/asap7/acl_partition/base/3_place.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Swap every other logic cell to its SLVT twin, which has the same footprint
set swapped 0
set index   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr index
  if {$index % 2 || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

file mkdir build/checks/bad/floorplan_slvt
write_db build/checks/bad/floorplan_slvt/3_place.odb
