# HOLD ECO
# The top's round with repair stops (RSZ-0074, GRT-0703), so a data pin that misses hold at sign-off by a few
# picoseconds gets a delay cell ahead of it, placed at the pin. Run t10 left one scan input 2.5 ps short at fast.
# make signoff runs this round on every build; where no pin misses hold, it adds nothing and the round only rewrites
# the database under the variant that sign-off reads.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  lappend hold_pins [get_property $path endpoint]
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
