source [file join [file dirname [info script]] flat_session.tcl]

# NOMINAL ARRIVALS
# Insertion and skew are properties of the tree, so the on-chip variation derates come off before they are measured.
unset_timing_derate
set clock_port clk
set insertion_max $::env(CHECK_INSERTION_MAX)
set partition_insertion_max $::env(CHECK_PARTITION_INSERTION_MAX)
set skew_max $::env(CHECK_SKEW_MAX)

proc spread {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

set origin [arrival [sta::get_port_pin_error clock [get_ports $clock_port]]]

# SINKS
# Every flop and every SRAM clock pin counts. Clock gates are latches and stay out. Tied ports close some clock gates
# for good in the flat design (a station that a placement leaves unused), and their flops never see an edge.
set groups [dict create]
set stopped 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr stopped
    continue
  }
  set name [get_full_name $pin]
  set group spine
  foreach copy $copies {
    if {[string match $copy/* $name]} {
      set group $copy
    }
  }
  dict lappend groups $group [expr {[arrival $pin] - $origin}]
}
if {![dict exists $groups spine]} {
  error "no register of the top's own logic reached by $clock_port"
}
puts "$stopped register clock pins are held constant by tied inputs and left out"

# INSERTION FROM THE DIE PIN
set failures {}
puts "\nclock $clock_port at $corner, nominal delays from the die pin (ns)"
puts [format "%-12s %6s %7s %7s %7s" group sinks min max mean]
set all {}
dict for {group times} $groups {
  lassign [spread $times] earliest latest mean
  puts [format "%-12s %6d %7.3f %7.3f %7.3f" $group [llength $times] $earliest $latest $mean]
  lappend all {*}$times
}
lassign [spread $all] first_sink last_sink mean
puts [format "%-12s %6d %7.3f %7.3f %7.3f" all [llength $all] $first_sink $last_sink $mean]
set skew [expr {$last_sink - $first_sink}]
puts [format "skew over all flops and SRAMs %.3f ns (limit %.1f)" $skew $skew_max]
if {$last_sink > $insertion_max} {
  lappend failures [format "insertion %.3f ns from the die pin, over %.1f" $last_sink $insertion_max]
}
if {$skew > $skew_max} {
  lappend failures [format "skew %.3f ns, over %.1f" $skew $skew_max]
}

# INSERTION INSIDE EACH PARTITION
# The partition pin is no timing node. Its arrival lies between the output of the top's driver and the inputs of
# the partition's first clock cells, so the part inside is bounded from both sides, and the upper bound is judged.
puts "\ninsertion inside each partition (ns), as ranges"
puts [format "%-12s %-15s %-15s %-15s" copy "pin arrival" "inside, max" "inside, mean"]
foreach copy $copies {
  set boundary [get_pins $copy/$clock_port]
  set outside [$boundary net]
  if {$outside eq "NULL"} {
    error "$copy/$clock_port has no clock net at the top"
  }
  set driver [get_pins -quiet -of_objects $outside -filter "direction == output"]
  set pin_early [expr {[llength $driver] ? [arrival $driver] - $origin : 0.0}]
  set roots [get_pins -of_objects [get_nets $copy/$clock_port] -filter "direction == input"]
  set pin_late [tcl::mathfunc::min {*}[lmap pin $roots { expr {[arrival $pin] - $origin} }]]
  lassign [spread [dict get $groups $copy]] earliest latest mean
  set inside [expr {$latest - $pin_early}]
  puts [format "%-12s %-15s %-15s %-15s" $copy [format "%.3f to %.3f" $pin_early $pin_late] \
    [format "%.3f to %.3f" [expr {$latest - $pin_late}] $inside] \
    [format "%.3f to %.3f" [expr {$mean - $pin_late}] [expr {$mean - $pin_early}]]]
  if {$inside > $partition_insertion_max} {
    lappend failures [format "%s: up to %.3f ns inside, over %.1f" $copy $inside $partition_insertion_max]
  }
}

foreach line $failures {
  puts "FAIL $line"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "\nclock report %s: insertion %.3f ns, skew %.3f ns: %s" $corner $last_sink $skew $verdict]
exit [llength $failures]
