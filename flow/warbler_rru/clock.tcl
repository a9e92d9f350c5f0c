# REPAIR AFTER THE TREE
# The SDC counts port budgets from the mean clock arrival, which exists only once the tree is built, so it is read
# again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# PARTITION BALANCE
# The port budgets allow 0.3 ns between the mean arrivals of the levels. The tree builder balances each partition
# clock pin against the spine with the insertion delay from the partition's view, so the report gives the arrival at
# each pin, to which that delay adds.
set spine_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend spine_arrivals [get_property $pin arrival_max_rise]
}
set spine_mean [expr {[tcl::mathop::+ {*}$spine_arrivals] / [llength $spine_arrivals]}]
puts [format "Spine registers: mean clock arrival %.3f ns over %d pins" $spine_mean [llength $spine_arrivals]]
foreach inst [get_cells -filter "ref_name == $::env(PARTITION)"] {
  set pin [get_pins [get_full_name $inst]/clk]
  puts [format "  %s/clk arrives at %.3f ns" [get_full_name $inst] [get_property $pin arrival_max_rise]]
}

repair_timing_helper
detailed_placement

# SLACK AFTER REPAIR
# The stage's own report is taken before this hook, so the figures after repair are printed here.
report_worst_slack -max
report_worst_slack -min
report_tns
