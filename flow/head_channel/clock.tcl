# CLOCK NET RULES
# The tree builder gives its nets double width and spacing. Global routing then stopped in antenna repair with
# GRT-0183 (heap underflow) after dropping those rules for congestion, so the nets take the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# CLOCK FANOUT
# The tree builder can leave a gated clock's root driving more buffers than the kit's fanout limit of 8 allows
# (run p10: 16). Such drivers are copied before repair (flow/common/clock_fanout.tcl). No net is routed yet.
proc eco_reroute {net} {}
source flow/common/clock_fanout.tcl
puts "Clock fanout: [split_clock_fanout 8] clock nets split"
detailed_placement

# REPAIR AFTER THE TREE
# The SDC counts port budgets from the mean clock arrival, which exists only
# once the tree is built, so it is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# SRAM CLOCKS
# The capture registers of each SRAM hang on several leaves and spread over up to 0.38 ns, so no SRAM clock could
# come within 0.2 ns of all of them (runs p21e and p22). Their early leaves are delayed first, and then the SRAM's
# clock is brought to the middle of theirs with the buffer cell that comes nearest (flow/head_channel/macro_clock.tcl),
# ahead of repair, which then sees the new arrivals.
source flow/head_channel/macro_clock.tcl
puts "Capture clocks: [balance_capture_clocks sg13g2_buf_1 10] buffers inserted"
puts "SRAM clock: [centre_macro_clocks {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1} 6] buffers inserted"
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
