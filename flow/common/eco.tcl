# TIMING ECO ON THE ROUTED DATABASE
# One round on the final database with extracted parasitics: repair slew, setup and hold, legalize only the new and
# resized cells, route again the nets whose pins changed, and fill. The result is the fill stage of an ECO variant,
# from which the flow writes the final database, reports and GDS.
read_db $::env(ECO_ODB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

set clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
set_dont_use $::env(DONT_USE_CELLS)

puts "ECO before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
set block [ord::get_db_block]
set fill_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
# Each cell's place, master and the net on each of its pins, so that a moved, resized or pin-swapped cell is found.
proc eco_cell_state {inst} {
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
  return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_cell_state $inst]
}

remove_fillers
# The flow's layer capacities and routing layers.
source flow/common/fastroute.tcl
global_route -start_incremental

# A session opened on a routed database holds no global route for a net that has wires, so repair from global routes
# built a buffer tree from an empty route on the top (RSZ-0074, run t4) and merged two empty routes at a removed
# buffer (GRT-0703, run t5); record rcheck found the cause. With ECO_PLACEMENT_ESTIMATES = 1 (the top), a net that
# repair changes is estimated from placement, every other net keeps sign-off's parasitics, and repair removes no
# buffer, as in the edit round of eco/round.mk.
set placement_estimates [expr {[info exists ::env(ECO_PLACEMENT_ESTIMATES)] && $::env(ECO_PLACEMENT_ESTIMATES)}]
if {$placement_estimates} {
  est::set_parasitics_src placement
}

# Edits of a level's own that timing repair should see, such as changes to the clock tree.
if {[info exists ::env(ECO_PRE_EDITS)] && $::env(ECO_PRE_EDITS) ne ""} {
  source $::env(ECO_PRE_EDITS)
}
# ECO_REPAIR = 0 keeps the round to the edits above: no repair of slew, setup or hold.
set eco_repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {$eco_repair} {
  repair_design
}

# SLEW ON EXTRACTED WIRES
# repair_design sizes by wire-load estimates on a routed block (EST-0027) and left a 1x gate driving 300 um of wire
# at 2.63 ns against 2.51 (run p22e). A driver whose extracted slew comes within 5% of the limit gets a buffer
# beside it, which takes the wire.
set slew_limit ""
foreach lib $::env(ECO_LIBS_SLOW) {
  set stream [open $lib]
  while {[gets $stream line] >= 0} {
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> slew_limit]} {
      break
    }
  }
  close $stream
  break
}
if {$slew_limit eq ""} {
  error "no default_max_transition in [lindex $::env(ECO_LIBS_SLOW) 0]"
}
set slew_buffers 0
if {$eco_repair} {
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach driver [get_pins -of_objects $cell -filter "direction == output"] {
      # An open output (the tree's dummy loads) and a port are NULL.
      set net [get_nets -quiet -of_objects $driver]
      if {$net in {"" NULL} || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
        continue
      }
      set slew 0
      set loads {}
      foreach pin [get_pins -of_objects $net] {
        if {$pin eq "NULL"} {
          continue
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        if {$pin ne $driver} {
          lappend loads $pin
        }
      }
      if {$slew < 0.95 * $slew_limit || ![llength $loads]} {
        continue
      }
      set name eco_slew_buffer_[incr slew_buffers]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name $name -net_name ${name}_net]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      set box [[sta::sta_to_db_pin $driver] getBBox]
      $buffer_inst setLocation [$box xMin] [$box yMin]
      $buffer_inst setPlacementStatus PLACED
      puts "ECO: [get_full_name $net] at [format %.3f $slew] ns, buffered by $name"
    }
  }
}
puts "ECO: $slew_buffers drivers buffered for slew (limit $slew_limit ns)"

if {$eco_repair} {
  if {$placement_estimates} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
  } else {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  }
}

# FIXED CELLS
# A cell that the floorplan fixed in a channel keeps its size. Sized up in place, such cells overlapped their fixed
# neighbours (run p10: six overlaps, one short of VSS). Released to legalization, one moved 325 um from its macro pin
# (run p11). Marked not to be touched, they stopped repair, which cannot buffer in front of such a cell (RSZ-3006).
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before $name]} {
    set master [lindex [dict get $before $name] 1]
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
}
puts "ECO: $restored fixed cells given back their size"

if {$eco_repair} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# LEGALIZATION
# Cells that repair left alone are locked, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [eco_cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# A net is routed again when one of its cells is new, resized, moved or has its pins swapped. Until run p21e the
# check left out swapped pins, whose nets then kept wires that end on the other pin.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
puts "ECO: [expr {[llength [$block getInsts]] + $fill_count - [dict size $before]}] cells added, $changed net wires removed"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 0
write_db $::env(ECO_DIR)/eco_routed.odb

# ANTENNAS
# The flow fills ahead of detailed routing, so the router's last antenna misses are repaired here, with the fill out.
# Rerouting can break the rule again on other nets: one round left 3 nets over (run p10), so repair and routing repeat
# up to three times, with a margin on the ratio.
for {set round 1} {$round <= 3} {incr round} {
  if {![repair_antennas -ratio_margin 10]} {
    break
  }
  detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 0
  puts "ECO: antenna round $round routed"
}
check_antennas -report_file $::env(ECO_DIR)/eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect

# A placement fault is reported and left to sign-off's placement check, so that the routed result is kept.
if {[catch {check_placement -verbose -report_file $::env(ECO_DIR)/eco_placement.rpt} message]} {
  puts "ECO placement check: $message"
}

puts "ECO after repair, with estimated parasitics on the new nets"
report_worst_slack -max
report_worst_slack -min

# FLAT NAMES
# Repair inside a kept module names its new cells and nets with a '/' again (net5516 under the pair select in run
# p22e), which the checks across the hierarchy cannot read from the SPEF.
source flow/common/flat_names.tcl
flatten_names $block

write_db $::env(ECO_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_DIR)/6_1_fill.sdc
