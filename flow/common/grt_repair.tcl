# REPAIR AFTER ANTENNA REPAIR
# The stock stage repairs timing and then antennas, and the antennas' jumpers, diodes and legalization come after the
# last timing repair. In run p16, repair left +0.139 ns of setup and the stage read -0.43 ns once the antennas were
# repaired; setup repair on that database held +0.07 ns through legalization and the incremental route. Slew,
# capacitance, fanout and timing are therefore repaired once more here, and then the antennas of the changed nets.
# Setup repair removes buffers and can leave their loads on a driver beyond the fanout limit (runs p17 and p18), so
# repair_design runs after it as well. Legalization can still move a resized cell far (318 um in run p19, which
# took the stage from +0.185 to -1.16 ns), so the round repeats while setup misses, up to three times.
proc grt_report {title} {
  estimate_parasitics -global_routing
  puts $title
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

grt_report "Before the last repair"
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper
  repair_design_helper
  detailed_placement
  global_route -end_incremental

  repair_antennas -iterations 3
  grt_report "After the last repair, round $round"
  if {[sta::worst_slack_cmd max] >= 0} {
    break
  }
}
check_placement -verbose
check_antennas
report_check_types -max_slew -max_capacitance -max_fanout -violators
