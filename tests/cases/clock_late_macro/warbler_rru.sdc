# The clock report must fail with these constraints:
#   make clock-report-slow CHECK_TOP_SDC=tests/cases/clock_late_macro/warbler_rru.sdc
source constraints/warbler_rru.sdc

# One SRAM of u_channel0 gets its clock 1 ns late, as from a broken branch of the tree.
set sink [get_pins u_channel0/u_slice_memory.u_sram0.u_macro/A_CLK]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 1.0
