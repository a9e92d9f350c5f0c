# ANTENNA DIODES AT THE PARTITION'S INPUTS
# The partition's flow cannot see the top's wires, which join each input net at its pin. The stricter antenna deck
# on the top's GDS of run t10 read ratios up to 247.7 against 220 at the gates of hold buffers up to 100 um inside
# the partition's spine edge (inner_req_data[2] of u_channel1, inner_out_data[62] of u_channel2): the partition's
# own Metal3 from the pin to the gate, and the top's beyond it. An sg13g2_antennanp beside each gate that an input
# pin drives joins the gate on Metal1, so that no wire of either level counts against it. Clock nets are left out.
proc place_input_antennas {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  set skipped 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        incr skipped
        continue
      }
      set diode [odb::dbInst_create $block $master "input_antenna_[incr count]"]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
    }
  }
  puts "Input antenna diodes: $count beside gates driven by input pins, $skipped macro pins left out"
  return $count
}

# Only the diodes move in legalization: every placed cell is locked around it, as in the ECO stage.
global_route -start_incremental
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
place_input_antennas
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement -verbose
check_antennas
