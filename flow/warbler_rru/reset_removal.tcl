# RESET REMOVAL IN SHIFT
# In scan shift rst_n is a data input with no hold allowance, and its release reached the synchronizer's clear pins
# 0.18 ns inside the removal window at slow (run t4). The flow's mode leaves rst_n without a hold check, so a delay
# cell goes in front of those pins here. Sourced by the clock tree hook (clock.tcl) ahead of timing repair.
set clear_pins [get_pins -quiet {u_reset_sync.*/RESET_B}]
if {[llength $clear_pins] == 0} {
  error "reset_removal.tcl: no clear pin in the reset synchronizer"
}
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clear_pins -buffer_name reset_removal_delay \
  -net_name reset_clear_delayed
puts "Reset removal: delay cell in front of [llength $clear_pins] clear pins of the reset synchronizer"
