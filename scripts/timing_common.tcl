# The divider of a SPEF file, which its names are read with.
proc spef_divider {file} {
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      close $stream
      return $divider
    }
  }
  close $stream
  error "$file has no *DIVIDER line"
}

# Reads one SPEF and returns how many of its ports the level above leaves open, which join no net there. Any other
# message of the reader stops the session.
proc read_parasitics {file args} {
  sta::set_path_divider [spef_divider $file]
  sta::redirect_string_begin
  set code [catch { read_spef {*}$args $file } message]
  set output [sta::redirect_string_end]
  sta::set_path_divider /
  if {$code} {
    error "read_spef $args $file: $message"
  }
  set open_ports 0
  foreach line [split [string trim $output] \n] {
    if {[regexp {^Warning 1655: .* (\S+) not connected to net (\S+)/(\S+)\.$} $line -> port copy inner]
        && $port eq $inner && [[sta::find_pin $copy/$port] net] eq "NULL"} {
      incr open_ports
    } elseif {$line ne ""} {
      error "read_spef $args $file: $line"
    }
  }
  return $open_ports
}

# Stops the session unless every driver of a net has parasitics. Dummy clock loads drive no net and are passed, as
# are drivers whose net reaches nothing else (the outer partitions' unused outputs at the top).
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
         unannotated listed partial]} {
    error "cannot read the parasitic annotation report"
  }
  set names [regexp -all -inline -line {^ \S+$} $listed]
  if {[llength $names] != $unannotated} {
    error "the parasitic annotation report lists [llength $names] of $unannotated unannotated drivers"
  }
  set missing {}
  set unloaded 0
  foreach name $names {
    set name [string trim $name]
    set net [[sta::find_pin $name] net]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
      incr unloaded
      continue
    }
    lappend missing $name
  }
  puts "parasitics: [llength $missing] of $unannotated unannotated drivers drive a net with loads, $unloaded drive\
    nothing, $partial partly annotated"
  if {[llength $missing] || $partial} {
    puts $annotation
    error "[llength $missing] drivers without parasitics and $partial partly annotated"
  }
}

# The arrival of the rising clock edge at a pin, which must have one.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}
