# PLACEMENT REVIEW
# Slack at both corners, the worst paths with their logic depth, and a trial
# global route for congestion, from the placed database. Nothing is written
# back. The flow times scan_en as free, and the review adds the functional
# mode on top of that, as sign-off reads it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set timing_file $::env(REPORTS_DIR)/3_place_review_timing.rpt
set congestion_file $::env(REPORTS_DIR)/3_place_review_congestion.rpt

proc path_depth {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend cells [get_full_name $cell]
    }
  }
  return [expr {[llength [lsort -unique $cells]] - 2}]
}

set report [open $timing_file w]
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts $report [format "standard cells %d, %.0f um2" $cells $cell_area]
puts $report [report_design_area]

# SLACK
proc report_slack_lines {report mode} {
  foreach corner $::env(CORNERS) {
    puts $report [format "%-4s %-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" $mode $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}
report_slack_lines $report flow
set ::env(MODE) func
read_sdc $::env(BLOCK_SDC)
report_slack_lines $report func

# WORST PATHS
# One line per endpoint at the slow corner, with the cells between the
# launching and capturing register.
puts $report "\nslack    depth  startpoint -> endpoint"
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%7.3f  %5d  %s -> %s" [get_property $path_end slack] [path_depth $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} \
  >> $timing_file

# CONGESTION
global_route -allow_congestion -congestion_report_file $congestion_file -verbose
