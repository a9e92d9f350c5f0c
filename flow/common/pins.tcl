# PIN PLACEMENT HELPERS
# Heights are counted in slots of two Metal3 tracks from a given top.

set ::pin_track 0.42

# Ports of a stream in slot order: data from bit 0, then valid, last, fail
# and ready where the stream has them.
proc stream_ports {stream} {
  set block [ord::get_db_block]
  set data {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${stream}_data\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
      lappend data [list $bit [$bterm getName]]
    }
  }
  set ports {}
  foreach entry [lsort -integer -index 0 $data] {
    lappend ports [lindex $entry 1]
  }
  foreach signal {valid last fail ready} {
    if {[$block findBTerm ${stream}_$signal] ne "NULL"} {
      lappend ports ${stream}_$signal
    }
  }
  if {$ports eq {}} {
    error "no ports of stream $stream"
  }
  return $ports
}

proc die_edge {edge} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    west  { return [ord::dbu_to_microns [$die xMin]] }
    east  { return [ord::dbu_to_microns [$die xMax]] }
    north { return [ord::dbu_to_microns [$die yMax]] }
  }
}

# One port per slot downward from the slot at track index top_track, on the
# west or east edge.
proc place_side_pins {ports edge layer top_track slot_tracks} {
  set x [die_edge $edge]
  set track $top_track
  foreach port $ports {
    set y [expr {$track * $::pin_track}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size {0.84 0.21} -force_to_die_boundary
    incr track -$slot_tracks
  }
}

# Ports in a row on the north edge, from x onward in steps of pitch.
proc place_north_pins {ports layer x pitch} {
  set y [die_edge north]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size {0.21 0.84} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
