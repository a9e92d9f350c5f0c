# Removes spare group 05 from a copy of a level's placed database, and the floorplan check must then fail:
#   mkdir -p build/checks/spares_missing_group
#   cp build/head_channel/results/ihp-sg13g2/head_channel/base/2_1_floorplan.odb build/checks/spares_missing_group/
#   CASE_IN=build/head_channel/results/ihp-sg13g2/head_channel/base/3_place.odb \
#     CASE_OUT=build/checks/spares_missing_group/3_place.odb \
#     openroad -no_init -no_splash -exit tests/cases/spares_missing_group/remove_group.tcl
#   openroad -python -no_splash -exit scripts/check_floorplan.py head_channel --results build/checks/spares_missing_group
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_05_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed cells of spare group 05"
write_db $::env(CASE_OUT)
