read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# CONSTRAINTS
# Set up as for the partition's views: no clock driver, test_mode free so that both reset paths show, and the
# propagated clock from a zero source latency.
set ::env(TIMING_MODEL) 1
set MODE flow
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# VIEW
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(HANDOFF_CORNER) -cell_name $name $::env(HANDOFF_LIB)
