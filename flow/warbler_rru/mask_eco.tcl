# ROUTED TOP AND SIGN-OFF PARASITICS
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

puts "ECO before edits"
report_worst_slack -max
report_worst_slack -min
report_tns

# STATE OF RELEASE 1.0
set block [ord::get_db_block]
remove_fillers

# Place, orientation, master and the net on each pin.
proc cell_state {inst} {
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $pins]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ROUTER SESSION
# The router holds no route for a net that already has wires, even after a fresh global_route, so repair from global
# routes built a buffer tree from an empty route (RSZ-0074, run t4) and merged two empty routes at a removed buffer
# (GRT-0703, run t5). Changed nets are estimated from placement instead, which keeps sign-off's parasitics on the
# others, and repair removes no buffer.
source flow/common/fastroute.tcl
global_route -start_incremental
est::set_parasitics_src placement

# Endpoints near a hold miss before the edits, so that the edits' own misses can be told apart.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_before [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 \
  -endpoint_path_count 1] {
  dict set hold_before [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# FUNCTIONAL EDITS
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
set block [ord::get_db_block]

# NEW AND CHANGED OBJECTS
set new_cells {}
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend new_cells $inst
  } elseif {[lrange [dict get $cells_before $name] 0 2] ne [lrange [cell_state $inst] 0 2]} {
    lappend moved_cells $name
  }
}
if {[llength $moved_cells]} {
  error "the edits moved or resized [llength $moved_cells] cells of release 1.0: [lrange $moved_cells 0 9]"
}

set changed_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set changed_nets $name 1
  }
}
puts "ECO edits: [llength $new_cells] cells added, [dict size $changed_nets] nets new or changed"

# HELD OBJECTS
# Repair may change new cells and new or changed nets only. A 1.0 cell on a changed net stays free, since repair
# cannot buffer a net in front of a held load (RSZ-3006 on a test edit); what repair does to such a cell is
# checked below. Flags that 1.0 set itself are left as they were.
set released [dict create]
foreach net [$block getNets] {
  if {[dict exists $changed_nets [$net getName]]} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $cells_before $name]} {
        dict set released $name [lindex [dict get $cells_before $name] 2]
      }
    }
  }
}
set held_cells {}
foreach name [dict keys $cells_before] {
  set inst [$block findInst $name]
  if {![dict exists $released $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# REPAIR
# Pin swaps and clones would rewire the free 1.0 cells.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {$repair} {
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# 1.0 CELLS RESIZED BY REPAIR
# A driver of a changed net keeps a new size where it fits its place among the 1.0 cells, which legalization does
# not move. Every other resized 1.0 cell gets its size back.
set core [$block getCoreArea]
set resized 0
set restored 0
dict for {name master} $released {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq $master} {
    continue
  }
  set drives_changed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $changed_nets [$net getName]]} {
      set drives_changed 1
    }
  }
  set box [$inst getBBox]
  set fits [expr {$drives_changed && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
  foreach other [$block getInsts] {
    if {!$fits} {
      break
    }
    set other_box [$other getBBox]
    if {$other ne $inst && [dict exists $cells_before [$other getName]]
        && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set fits 0
    }
  }
  if {$fits} {
    incr resized
    puts "ECO: $name resized in place from $master to [[$inst getMaster] getName]"
  } else {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "ECO: $resized cells of release 1.0 resized in place, $restored given back their size"

# HOLD
# A delay cell goes ahead of the new pin nearest the endpoint on each path that the edits took under the margin, or
# ahead of the 1.0 endpoint where the path has no new pin, as the 1.0 hold ECO does. A pin with less than 0.5 ns of
# setup slack is only reported, since the delay cell would take that slack. The pins are all found before the first
# insertion, which leaves the timer's paths invalid.
# With ECO_HOLD_ALL=1 (the hold round after the edits, on the edited top's own sign-off parasitics) every endpoint
# under the margin is taken, whatever its slack was before: a scan link of 1.0 whose capture clock the new taps made
# later, or whose source net was rerouted, misses hold only once extracted (run mask1).
set hold_all [expr {[info exists ::env(ECO_HOLD_ALL)] && $::env(ECO_HOLD_ALL)}]
set hold_pins [dict create]
if {$repair} {
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 \
    -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {!$hold_all && [dict exists $hold_before $endpoint] && $slack >= [dict get $hold_before $endpoint] - 0.001} {
      continue
    }
    set pin $endpoint
    foreach point [lreverse [get_property $path points]] {
      set point_pin [get_property $point pin]
      set inst [[sta::sta_to_db_pin $point_pin] getInst]
      if {[get_property $point_pin direction] eq "input" && ![dict exists $cells_before [$inst getName]]} {
        set pin [get_full_name $point_pin]
        break
      }
    }
    dict set hold_pins $pin [list $slack $endpoint]
  }
}

set hold_count 0
set hold_prefix [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "mask"}]
dict for {pin_name entry} $hold_pins {
  lassign $entry slack endpoint
  set pin [get_pins $pin_name]
  set setup [get_property $pin slack_max]
  if {$setup < 0.5} {
    puts [format "ECO hold: %s has %.3f ns of hold and %.3f ns of setup slack, and gets no delay cell" \
      $pin_name $slack $setup]
    continue
  }
  # Names already taken by an earlier round are skipped.
  set name ${hold_prefix}_hold_delay_[incr hold_count]
  while {[$block findInst $name] ne "NULL"} {
    set name ${hold_prefix}_hold_delay_[incr hold_count]
  }
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] -buffer_name $name \
    -net_name ${name}_net]
  set inst [$block findInst [get_full_name $cell]]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  puts [format "ECO hold: %s ahead of %s (%.3f ns at %s)" $name $pin_name $slack $endpoint]
}
puts "ECO hold: [dict size $hold_pins] endpoints, delay cells up to ${hold_prefix}_hold_delay_$hold_count"

# LEGALIZATION
set locked {}
foreach name [dict keys $cells_before] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  if {[lrange [dict get $cells_before $name] 0 1] ne [lrange [cell_state $inst] 0 1]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells]} {
  error "legalization moved [llength $changed_cells] cells of release 1.0: [lrange $changed_cells 0 9]"
}

# CHANGED WIRES
set route_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set route_nets $name $net
  }
}
set removed 0
foreach net [dict values $route_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "ECO: $added cells added, [dict size $route_nets] nets to route, $removed net wires removed"

global_route -end_incremental

# The router can also take the wires of nets that cross a congested gcell.
set rerouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1
      && ![dict exists $route_nets [$net getName]]} {
    lappend rerouted [$net getName]
  }
}
puts "ECO: [llength $rerouted] nets of release 1.0 with unchanged pins lost their wires: [lrange $rerouted 0 9]"

# DETAILED ROUTING
set unrouted [expr {[dict size $route_nets] + [llength $rerouted]}]
if {$unrouted} {
  detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 0
}

# ANTENNAS
# As in the 1.0 round: repair and routing repeat up to three times, with a margin on the ratio.
for {set round 1} {$round <= 3} {incr round} {
  if {![repair_antennas -ratio_margin 10]} {
    break
  }
  detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 0
  puts "ECO: antenna round $round routed"
}
check_antennas -report_file $::env(ECO_DIR)/eco_antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

if {[catch {check_placement -verbose -report_file $::env(ECO_DIR)/eco_placement.rpt} message]} {
  puts "ECO placement check: $message"
}

puts "ECO after repair, with estimated parasitics on the changed nets"
report_worst_slack -max
report_worst_slack -min

# FLAT NAMES
source flow/common/flat_names.tcl
flatten_names $block

write_db $::env(ECO_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_DIR)/6_1_fill.sdc
