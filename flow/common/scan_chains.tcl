# SCAN CHAINS
# After global placement every scan flop is stitched by location into
# SCAN_CHAINS chains of equal length, scan_in[i] to scan_out[i]. Each chain
# takes a vertical stripe of the block, runs south through its west half and
# back north through its east half, so that both ends lie near the north
# edge, where the scan pins are.

# Connects a pin, also on a cell that the floorplan made untouchable.
proc connect_pin {inst pin net} {
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $untouchable
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    connect_pin $inst $pin $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in bands of band_height from the north, alternating west-east and
# east-west within each band.
proc serpentine {flops band_height} {
  set top [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 2}]]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {($top - [lindex $flop 2]) / $band_height}] $flop
  }
  set order {}
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {$band % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

proc add_buffer {block name input output location} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band_height [ord::microns_to_dbu 20]

# SCAN ENABLE
# Past the port buffer, if the placer's port buffering added one.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [loads_of $enable_net]
if {[llength $enable_loads] == 1 && [is_buffer [lindex $enable_loads 0]]} {
  set enable_net [[[lindex $enable_loads 0] findITerm X] getNet]
}

# FLOPS BY STRIPE
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}

set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band_height] \
    [lreverse [serpentine [lrange $stripe $half end] $band_height]]]
  set order [lmap flop $order {lindex $flop 0}]

  # A chain never ends on the first stage of a synchronizer, so the scan
  # output does not follow a possibly metastable flop.
  set tail [llength $order]
  while {[incr tail -1] > 0} {
    if {![matches_any [[lindex $order $tail] getName] $::env(SCAN_END_EXCLUDE)]} {
      break
    }
  }
  set order [concat [lrange $order 0 $tail-1] [lrange $order $tail+1 end] [list [lindex $order $tail]]]

  lappend chains $order
  set first [expr {$last + 1}]
}

# STITCHING
# SCAN_PORT_FIRST is the scan port of the first chain: the top's own chains follow the partitions' ports.
set first_port [expr {[info exists ::env(SCAN_PORT_FIRST)] ? $::env(SCAN_PORT_FIRST) : 0}]
set chain 0
foreach order $chains {
  set port [expr {$chain + $first_port}]
  set in_port [$block findBTerm "scan_in\[$port\]"]
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set in_location [[$in_port getBBox] ll]
  set out_location [[$out_port getBBox] ll]

  # chain input, buffered at the pin
  set in_net [$in_port getNet]
  set previous_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  add_buffer $block "scan_in_${chain}_buffer" $in_net $previous_net \
    [list [lindex $in_location 0] [expr {[lindex $in_location 1] - [ord::microns_to_dbu $::env(SCAN_PORT_OFFSET)]}]]

  foreach flop $order {
    connect_pin $flop SCE $enable_net
    connect_pin $flop SCD $previous_net
    set previous_net [pin_net $flop Q]
  }

  # The RTL drives scan_out from a tie cell, through the port buffer if the
  # placer added one. The tie goes, and the end of the chain takes its place.
  set out_net [$out_port getNet]
  set driver [driver_of $out_net]
  set port_buffer NULL
  if {$driver ne "NULL" && [is_buffer $driver]} {
    set port_buffer $driver
    set driver [driver_of [[$port_buffer findITerm A] getNet]]
  }
  if {$driver ne "NULL"} {
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
    }
    set tie_net [[$driver findITerm L_LO] getNet]
    odb::dbInst_destroy $driver
    if {$tie_net ne $out_net && [llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  if {$port_buffer ne "NULL"} {
    [$port_buffer findITerm A] connect $previous_net
  } else {
    add_buffer $block "scan_out_${chain}_buffer" $previous_net $out_net \
      [list [lindex $out_location 0] [expr {[lindex $out_location 1] - [ord::microns_to_dbu $::env(SCAN_PORT_OFFSET)]}]]
  }

  puts [format "Scan chain %d: %d flops, from %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
