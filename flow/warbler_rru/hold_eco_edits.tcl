# HOLD ECO
# The top's round with repair stops (RSZ-0074, GRT-0703), so a data pin that misses hold at sign-off by a few
# picoseconds gets a delay cell ahead of it, placed at the pin. Run t10 left one scan input 2.5 ps short at fast.
# make signoff runs this round on every build; where no pin misses hold, it adds nothing and the round only rewrites
# the database under the variant that sign-off reads.
# The clock balance on extracted wires comes first, so that the hold pins are found on the final tree.
source flow/warbler_rru/clock_balance_edits.tcl

# A pin within 10 ps of a hold miss counts, since the new clock cells' wires are not yet extracted; one whose setup
# slack is under 0.5 ns is only reported, since the delay cell would take that slack.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0.01 -group_path_count 50 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set setup [get_property $pin slack_max]
  if {$setup < 0.5} {
    puts [format "Hold ECO: %s has %.3f ns of hold and %.3f ns of setup slack, and gets no delay cell" \
      [get_full_name $pin] [get_property $path slack] $setup]
    continue
  }
  lappend hold_pins $pin
}
if {![llength $hold_pins]} {
  puts "Hold ECO: no endpoint misses hold, so no delay cell is added"
}
set hold_block [ord::get_db_block]
foreach pin $hold_pins {
  set name hold_eco_delay_[incr hold_count]
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] -buffer_name $name \
    -net_name ${name}_net]
  set inst [$hold_block findInst [get_full_name $cell]]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  puts "Hold ECO: $name ahead of [get_full_name $pin]"
}
