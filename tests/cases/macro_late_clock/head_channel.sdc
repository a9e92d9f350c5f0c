# The macro skew check must fail with these constraints:
#   make macro-skew CHECK_PARTITION_SDC=tests/cases/macro_late_clock/head_channel.sdc
source constraints/head_channel.sdc

# The clock of macro 0 arrives 1 ns late, so it leaves its capture registers far behind.
set sink [get_pins u_slice_memory.u_sram0.u_macro/A_CLK]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 1.0
