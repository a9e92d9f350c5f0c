# Moves P2 and P3 12.96 um west in a copy of the top's floorplan database, so that the spine is 432.96 um wide (the
# outline of release 1.0) and starts at about 53.5%. The floorplan check must then fail on utilization:
#   mkdir -p build/checks/narrow_spine
#   cp build/warbler_rru/results/ihp-sg13g2/warbler_rru/base/3_place.odb build/checks/narrow_spine/
#   CASE_IN=build/warbler_rru/results/ihp-sg13g2/warbler_rru/base/2_1_floorplan.odb \
#     CASE_OUT=build/checks/narrow_spine/2_1_floorplan.odb \
#     openroad -no_init -no_splash -exit tests/cases/narrow_spine/move_partitions.tcl
#   openroad -python -no_splash -exit scripts/check_floorplan.py warbler_rru --results build/checks/narrow_spine
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set shift [ord::microns_to_dbu 12.96]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "head_channel"} {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
foreach entry [lrange [lsort -integer -index 0 $partitions] 2 3] {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $shift}] $y
  $inst setPlacementStatus $status
  puts "moved [$inst getName] west by 12.96 um"
}
write_db $::env(CASE_OUT)
