# Moves u_channel0 20 um west in a copy of the top's database, and the utilization check must then fail:
#   CASE_IN=build/warbler_rru/results/ihp-sg13g2/warbler_rru/base/6_final.odb CASE_OUT=build/checks/wide_channel.odb \
#     openroad -no_init -no_splash -exit tests/cases/wide_channel/move_partition.tcl
#   make utilization CHECK_TOP_ODB=build/checks/wide_channel.odb
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set partition [$block findInst u_channel0]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x - 20 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(CASE_OUT)
