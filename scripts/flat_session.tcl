# INPUTS
set top $::env(CHECK_TOP)
set partition $::env(CHECK_PARTITION)
set corner $::env(CHECK_CORNER)
set libraries $::env(CHECK_LIBS)
set top_netlist $::env(CHECK_TOP_V)
set partition_netlist $::env(CHECK_PARTITION_V)
set top_spef $::env(CHECK_TOP_SPEF)
set partition_spef $::env(CHECK_PARTITION_SPEF)
set sdc $::env(CHECK_TOP_SDC)

foreach file [concat $libraries $top_netlist $partition_netlist $top_spef $partition_spef $sdc] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
puts "corner $corner, mode $::env(MODE)"
puts "top netlist       $top_netlist"
puts "partition netlist $partition_netlist"
puts "top SPEF          $top_spef"
puts "partition SPEF    $partition_spef"

# DESIGN
# The partition enters as its gate-level module, so its Liberty view must stay out of the session.
foreach library $libraries {
  read_liberty $library
}
if {[llength [get_lib_cells -quiet */$partition]]} {
  error "a Liberty view of $partition is among the libraries"
}
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -no_black_boxes $top

set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {![llength $copies]} {
  error "$top holds no instance of $partition"
}
puts "[llength $copies] copies of $partition: $copies"

# PARASITICS
# Every copy takes the partition's one SPEF under its own instance path.
source [file join [file dirname [info script]] timing_common.tcl]
set open_ports [read_parasitics $top_spef]
foreach copy $copies {
  incr open_ports [read_parasitics $partition_spef -path $copy]
}
puts "$open_ports partition ports are open at the top and join no net there"
check_annotation

# CONSTRAINTS
# The SDC picks its mode from MODE and counts port budgets from the mean clock arrival of a built tree. Flat, that
# mean covers the partitions' registers and SRAMs too, where the top's sign-off run sees its own registers alone.
set ::clock_tree_built 1
set ::MODE $::env(MODE)
read_sdc $sdc
set_propagated_clock [all_clocks]
puts [format "port budgets count from a mean clock arrival of %.3f ns" [mean_clock_arrival clk]]

# SCAN SHIFT CLOCK GATES
# OpenSTA passes no clock through a clock gate whose enable is tied low, although its test pin is held high. In scan
# shift such a gate is open, so its enable is set high to time the flops behind it. The timer then warns that the
# setting differs from the tied value, which is the point.
suppress_msg 1521
set opened 0
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  set test [get_pins -of_objects $gate -filter "lib_pin_name == SCE"]
  if {[sta::pin_sim_logic_value $test] eq "1" && [sta::pin_sim_logic_value $enable] eq "0"} {
    set_case_analysis 1 $enable
    incr opened
  }
}
puts "$opened clock gates with a tied enable are opened for scan shift"
