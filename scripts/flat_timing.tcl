source [file join [file dirname [info script]] flat_session.tcl]

# CONSTRAINED ENDPOINTS
# Tied inputs close some clock gates for good in the flat design (a station that a placement leaves unused). The
# flops behind them have no clock, and the scan inputs and ports that they feed see no data. Any other unconstrained
# endpoint is a fault.
proc no_arrival {pin} {
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      return 0
    }
  }
  return 1
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set stopped 0
set unfed 0
set open_ends {}
foreach line [regexp -all -inline -line {^ +\S+$} $report] {
  set name [string trim $line]
  set pin [sta::find_pin $name]
  set clocks {}
  if {![$pin is_top_level_port]} {
    set clocks [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"]
  }
  if {[llength $clocks] && [lsearch -not [lmap clock $clocks { sta::pin_sim_logic_value $clock }] {[01]}] < 0} {
    incr stopped
  } elseif {[no_arrival $pin]} {
    incr unfed
  } else {
    lappend open_ends $name
  }
}
puts "clock period [get_property [get_clocks clk] period] ns, [sta::endpoint_count] endpoints"
puts "unconstrained: $stopped behind a stopped clock, $unfed fed only from there, [llength $open_ends] others"
if {[llength $open_ends]} {
  puts [join [lrange $open_ends 0 19] \n]
  error "[llength $open_ends] unconstrained endpoints"
}

# SETUP AND HOLD
set boundary [get_pins [lmap copy $copies { string cat $copy /* }]]
set summary {}
set failed 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || abs($worst) > 1e6 || ![string is double -strict $total]} {
    error "no $check figure: worst slack '$worst', total '$total'"
  }
  puts "\n[string toupper $check]"
  puts [format "%s WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $check $worst $total $failing]
  report_checks -path_delay $side -format end -group_path_count 8 -digits 3
  report_checks -path_delay $side -fields {slew cap fanout} -digits 3
  puts "Worst $check path across a partition boundary"
  report_checks -path_delay $side -through $boundary -fields {slew cap fanout} -digits 3

  lappend summary [format "%s WNS %.3f TNS %.3f failing %d" $check $worst $total $failing]
  if {$worst < 0} {
    set failed 1
  }
}

# EACH COPY
# For each copy of the partition: the worst path that ends inside it, and the worst path through its boundary pins,
# whose slack shows whether the partition's port budgets (doc/budgets.rst) hold in that placement. Paths of every
# group count (clk and the asynchronous reset checks).
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no path found"
  }
  return $worst
}

proc path_line {path} {
  return [format "%.3f ns, %s to %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set end_pins [all_registers -data_pins]
foreach macro_cell [get_cells -quiet -hierarchical -filter "ref_name == $::env(CHECK_MACRO)"] {
  lappend end_pins {*}[get_pins -of_objects $macro_cell -filter "direction == input"]
}
puts "\nCOPIES"
foreach copy $copies {
  foreach {check side} {setup max hold min} {
    set worst_pin ""
    set worst_slack 1e30
    foreach pin $end_pins {
      if {![string match $copy/* [get_full_name $pin]]} {
        continue
      }
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && $slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin $pin
      }
    }
    if {$worst_pin eq ""} {
      error "$copy: no $check endpoint with a slack"
    }
    # A path found is valid only until the next search, so each is printed at once.
    puts "$copy $check, worst ending inside: [path_line [worst_path \
      [find_timing_paths -path_delay $side -to $worst_pin -group_path_count 1]]]"
    puts "$copy $check, worst across its boundary: [path_line [worst_path \
      [find_timing_paths -path_delay $side -through [get_pins $copy/*] -group_path_count 1]]]"
  }
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "\nflat timing $::env(MODE) $corner: [join $summary {, }]: $verdict"
exit $failed
