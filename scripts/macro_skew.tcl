# INPUTS
set partition $::env(CHECK_PARTITION)
set macro $::env(CHECK_MACRO)
set netlist $::env(CHECK_PARTITION_V)
set spef $::env(CHECK_PARTITION_SPEF)
set sdc $::env(CHECK_PARTITION_SDC)
set budget $::env(CHECK_MACRO_SKEW_MAX)

foreach file [concat $::env(CHECK_LIBS) $netlist $spef $sdc] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
puts "partition netlist $netlist"
puts "partition SPEF    $spef"

# DESIGN
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design -no_black_boxes $partition

source [file join [file dirname [info script]] timing_common.tcl]
read_parasitics $spef
check_annotation

set ::clock_tree_built 1
set ::MODE $::env(MODE)
read_sdc $sdc
set_propagated_clock [all_clocks]

# Skew is a property of the tree, so the on-chip variation derates come off before it is measured.
unset_timing_derate

# The one clock input of a cell that carries a clock. The macro's BIST clock is tied off.
proc clock_input {cell} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 1} {
    error "[get_full_name $cell] has [llength $pins] clock inputs"
  }
  return $pins
}

# The clock cells from the port down to a clock pin, root first.
proc clock_path {pin} {
  set cells {}
  while {true} {
    set net [$pin net]
    if {$net eq "NULL"} {
      error "[get_full_name $pin] is on no net"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return $cells
    }
    set cell [get_cells -of_objects $driver]
    set cells [linsert $cells 0 [get_full_name $cell]]
    set pin [clock_input $cell]
  }
}

# A clock cell with any input besides its clock gates the clock.
proc gates {cells} {
  set found {}
  foreach name $cells {
    set cell [get_cells $name]
    if {[llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} {
      lappend found "$name ([get_property $cell ref_name])"
    }
  }
  return $found
}

# INSERTION FROM THE PARTITION PIN
set origin [arrival [sta::get_port_pin_error clock [get_ports clk]]]
set times [lmap pin [all_registers -edge_triggered -clock_pins] { expr {[arrival $pin] - $origin} }]
puts [format "insertion from the clk port over %d flops and SRAMs: min %.3f, max %.3f, mean %.3f ns" [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]

# MACROS AND THEIR CAPTURE REGISTERS
# The capture registers are found from the read data: every output pin of the macro leads to the data pins of
# registers, and the register clock pins of those are the macro's local sinks.
set instances [lsort [lmap cell [get_cells -filter "ref_name == $macro" *] { get_full_name $cell }]]
if {![llength $instances]} {
  error "$partition holds no $macro"
}
set failures {}
puts "\nclock arrivals from the clk port, nominal (ns), and clock cells to the macro and to its flops"
puts [format "%-34s %7s %5s %8s %8s %6s %7s %5s %s" macro macro flops "flop min" "flop max" skew levels depth \
  "branch point"]
foreach name $instances {
  set cell [get_cells $name]
  set clock_pin [clock_input $cell]
  set captures {}
  set logic 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set ends [get_fanout -from $output -endpoints_only -flat]
    set registers [lsort -unique [lmap end $ends { get_full_name [get_cells -of_objects $end] }]]
    if {![llength $registers]} {
      lappend failures "[get_full_name $output] reaches no register"
    }
    foreach end $ends {
      if {[$end net] ne [$output net]} {
        incr logic
      }
    }
    lappend captures {*}$registers
  }
  set captures [lsort -unique $captures]

  set macro_time [arrival $clock_pin]
  set macro_path [clock_path $clock_pin]
  set common $macro_path
  set times {}
  set paths {}
  foreach register $captures {
    set pin [clock_input [get_cells $register]]
    lappend times [arrival $pin]
    set path [clock_path $pin]
    lappend paths $path
    set shared 0
    while {$shared < [llength $common] && [lindex $common $shared] eq [lindex $path $shared]} {
      incr shared
    }
    set common [lrange $common 0 $shared-1]
  }

  set depth [llength $common]
  set branch [expr {$depth ? [lindex $common end] : "the clk port"}]
  set below [gates [lrange $macro_path $depth end]]
  foreach path $paths {
    lappend below {*}[gates [lrange $path $depth end]]
  }
  set below [lsort -unique $below]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {max($latest - $macro_time, $macro_time - $earliest)}]
  set levels [lsort -integer -unique [lmap path $paths { llength $path }]]
  set levels [format "%d/%d-%d" [llength $macro_path] [lindex $levels 0] [lindex $levels end]]
  puts [format "%-34s %7.3f %5d %8.3f %8.3f %6.3f %7s %5d %s" $name [expr {$macro_time - $origin}] \
    [llength $captures] [expr {$earliest - $origin}] [expr {$latest - $origin}] $skew $levels $depth $branch]
  if {[llength $below]} {
    puts "  clock gates below the branch point: [join $below {, }]"
  }
  if {$logic} {
    puts "  $logic read-data loads sit behind logic rather than on the macro's own nets"
  }
  if {$skew > $budget} {
    lappend failures [format "%s: skew %.3f ns to its capture registers, over %.2f" $name $skew $budget]
  }
  if {[llength $below]} {
    lappend failures "$name: clock gate below the branch point: [join $below {, }]"
  }
}

foreach line $failures {
  puts "FAIL $line"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "\nmacro skew: [llength $instances] macros, budget $budget ns: $verdict"
exit [llength $failures]
