# PARTITION VIEWS
# Each corner is written in a session of its own. With several corners loaded, write_timing_model gives the fast
# view the slow clock-to-output, which hides hold misses at the top.
read_db $::env(ABSTRACT_ODB)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The view is written without a clock driver and with test_mode free, so that the top sees both reset paths.
set ::env(TIMING_MODEL) 1
set MODE flow
set clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# VIEWS
set name [[ord::get_db_block] getName]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) -cell_name $name \
  $::env(ABSTRACT_DIR)/${name}_$::env(ABSTRACT_CORNER).lib
if {$::env(ABSTRACT_CORNER) eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
