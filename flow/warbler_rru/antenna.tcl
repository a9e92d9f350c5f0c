# ANTENNA CELLS AT THE PARTITION EDGES
# The partition's abstract has no antenna areas, so check_antennas sees neither the gates behind its inputs nor the
# drivers behind its outputs, and the top's wires on those nets pass unchecked. An sg13g2_antennanp is placed beside
# each partition input and beside each gate that a partition output drives, before global routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set offset [ord::microns_to_dbu 3.0]

proc add_diode {block master net x y} {
  set name "partition_antenna_[incr ::partition_diode_count]"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

# Just outside the partition edge that is nearest to the pin.
proc beside_pin {iterm offset} {
  set pin [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list \
    [list west [expr {$x - [$outline xMin]}]] \
    [list east [expr {[$outline xMax] - $x}]] \
    [list south [expr {$y - [$outline yMin]}]] \
    [list north [expr {[$outline yMax] - $y}]]]
  switch [lindex [lsort -integer -index 1 $distances] 0 0] {
    west  { set x [expr {[$outline xMin] - $offset}] }
    east  { set x [expr {[$outline xMax] + $offset}] }
    south { set y [expr {[$outline yMin] - $offset}] }
    north { set y [expr {[$outline yMax] + $offset}] }
  }
  return [list $x $y]
}

set ::partition_diode_count 0
set input_count 0
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    switch [[$iterm getMTerm] getIoType] {
      INPUT {
        add_diode $block $diode_master $net {*}[beside_pin $iterm $offset]
        incr input_count
      }
      OUTPUT {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load getIoType] ne "INPUT" || [[$load_inst getMaster] isBlock]} {
            continue
          }
          set location [$load_inst getLocation]
          add_diode $block $diode_master $net {*}$location
          incr gate_count
        }
      }
    }
  }
}
puts "Partition antenna cells: $input_count at partition inputs, $gate_count at gates driven by partitions"

global_connect
detailed_placement
check_placement
