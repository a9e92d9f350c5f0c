# TRACK MASK EDITS ON THE ROUTED TOP
# Sourced by the ECO round (mask_eco.tcl) once the routed top of release 1.0 and its parasitics are read. The cells
# come from MASK_CONES, which scripts/eco_cones.py writes from the synthesized netlists of both releases. Every 1.0
# cell stays where it is: new cells go to free sites beside the logic they serve, with the 1.0 cells locked.
source $::env(MASK_CONES)

proc mask_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc mask_plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc mask_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [mask_escape $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [mask_escape $name]]
    $net setSigType SIGNAL
  }
  return $net
}

proc mask_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# The net that a boundary of the cones names in the routed database.
proc mask_reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    new {
      return [mask_find_net $first]
    }
    register {
      if {![dict exists $::mask_registers_by_name $first]} {
        error "register $first is not in the routed database"
      }
      set iterm [[dict get $::mask_registers_by_name $first] findITerm Q]
      if {[$iterm getNet] eq "NULL"} {
        error "register $first has no net on its output"
      }
      return [$iterm getNet]
    }
    partition {
      set iterm [[$block findInst $first] findITerm [mask_escape $second]]
      if {$iterm eq "NULL"} {
        set iterm [[$block findInst $first] findITerm $second]
      }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [mask_find_net "$first.$second"]
      }
      return [$iterm getNet]
    }
    port {
      return [[$block findBTerm [mask_escape $first]] getNet]
    }
    default {
      error "no rule for the boundary $reference"
    }
  }
}

proc mask_mean {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mask_median {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mask_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mask_distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The nearest instance among candidates, by the center of each.
proc mask_nearest {inst candidates} {
  return [mask_nearest_point [mask_center $inst] $candidates]
}

proc mask_nearest_point {here candidates} {
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    set distance [mask_distance $here [mask_center $candidate]]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set block [ord::get_db_block]
set db [ord::get_db]

# REGISTERS OF RELEASE 1.0
# Yosys names a register after its signal, with the cell type appended ($_DFF_PN0_ and the like).
set ::mask_registers_by_name [dict create]
set old_registers {}
set old_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbpq_* $master]} {
    regsub {\$_[A-Z0-9_]+_(_[0-9]+)?$} [mask_plain [$inst getName]] {} base
    dict set ::mask_registers_by_name $base $inst
    lappend old_registers $inst
  } elseif {[string match sg13g2_slgcp_* $master]} {
    lappend old_gates $inst
  }
}
set old_instances [$block getInsts]

# NEW CELLS
# Registers become their scan twins here, as the floorplan of 1.0 made every flop one.
set new_cells {}
foreach entry $mask_registers {
  lassign $entry name master pins gate output
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] [mask_escape $name]]
  dict set ::mask_registers_by_name [regsub {\$_[A-Z0-9_]+_(_[0-9]+)?$} $name {}] $inst
  mask_connect $inst Q [mask_find_net $output]
  lappend new_cells $inst
}
foreach entry $mask_gates {
  lassign $entry name master pins output
  set inst [odb::dbInst_create $block [$db findMaster $master] [mask_escape $name]]
  set net [mask_find_net $output]
  $net setSigType CLOCK
  mask_connect $inst GCLK $net
  lappend new_cells $inst
}
foreach entry $mask_cells {
  lassign $entry name master pins
  lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}

# CONNECTIONS
foreach entry $mask_registers {
  lassign $entry name master pins gate
  set inst [$block findInst [mask_escape $name]]
  dict for {pin reference} $pins {
    mask_connect $inst $pin [mask_reference_net $reference]
  }
  set gate_net [[[$block findInst [mask_escape $gate]] findITerm GCLK] getNet]
  mask_connect $inst CLK $gate_net
}
foreach entry $mask_gates {
  lassign $entry name master pins
  set inst [$block findInst [mask_escape $name]]
  dict for {pin reference} $pins {
    mask_connect $inst $pin [mask_reference_net $reference]
  }
}
foreach entry $mask_cells {
  lassign $entry name master pins
  set inst [$block findInst $name]
  dict for {pin reference} $pins {
    mask_connect $inst $pin [mask_reference_net $reference]
  }
}

# MASK AT THE SOLVER'S MAP INPUT
# The remaining register of track t loads the landed map bit t when a map lands. The OR with mask_pending[t] goes on
# the one pin of that register's cone where the map bit enters, behind any buffer or inverter that the bit shares
# with the syndrome logic, so the codeword path keeps its 1.0 cells and delays.
proc mask_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_*lgcp* $master]
    || [[$inst getMaster] isBlock]}]
}

proc mask_is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc mask_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc mask_output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

# The driving cell of a net behind buffers and delay cells, and whether inverters between them invert it.
proc mask_source {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![mask_is_repeater $driver]} {
      return [list $driver $inverted]
    }
    if {[string match sg13g2_inv* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set changed_count 0
foreach entry $mask_changed {
  lassign $entry register sources
  if {![regexp {remaining\[([0-9]+)\]$} $register -> track] || [llength $sources] != 1} {
    error "no rule for the changed register $register"
  }
  set capture [dict get $::mask_registers_by_name $register]
  set landed [dict get $::mask_registers_by_name \
    "u_codeword_pipeline.u_landing[expr {$track / 8}].out_data\[[expr {$track % 8}]\]"]
  set mask_net [[[dict get $::mask_registers_by_name [lindex $sources 0]] findITerm Q] getNet]

  # The combinational cone of the register's D pin.
  set cone [dict create]
  set nets [list [[$capture findITerm D] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [mask_is_register $inst] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }

  # A cone cell whose every load is in the cone or is the register's D pin, with an input from the map bit.
  set cut ""
  dict for {name inst} $cone {
    set own 1
    foreach load [[[mask_output_iterm $inst] getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {!([dict exists $cone [$load_inst getName]] || ($load_inst eq $capture && [[$load getMTerm] getName] eq "D"))} {
        set own 0
      }
    }
    if {!$own} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      lassign [mask_source [$input getNet]] source inverted
      if {$source eq $landed} {
        lappend cut [list $input $inverted]
      }
    }
  }
  # An inverter of the cone on the map bit is itself a candidate: keep the pin nearest the landing.
  set candidates [lmap entry $cut {[[lindex $entry 0] getInst] getName}]
  set upstream {}
  foreach entry $cut {
    set driver [[mask_output_iterm_of_net [[lindex $entry 0] getNet]] getInst]
    if {[$driver getName] ni $candidates} {
      lappend upstream $entry
    }
  }
  set cut $upstream
  if {[llength $cut] != 1} {
    error "track $track: [llength $cut] pins of the map bit in the cone of $register, where one was expected"
  }
  lassign [lindex $cut 0] pin inverted

  # OR on a true map bit, and on an inverted one its dual, the bit ANDed with the inverted mask.
  set net [$pin getNet]
  set output [odb::dbNet_create $block "mask_map_$track"]
  $output setSigType SIGNAL
  $pin disconnect
  $pin connect $output
  if {$inverted} {
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] "mask_map_gate_$track"]
    mask_connect $gate A $mask_net
    mask_connect $gate B_N $net
    mask_connect $gate Y $output
  } else {
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] "mask_map_gate_$track"]
    mask_connect $gate A $net
    mask_connect $gate B $mask_net
    mask_connect $gate X $output
  }
  lappend new_cells $gate
  incr changed_count
  puts "Mask: track $track at [[$pin getInst] getName]/[[$pin getMTerm] getName] ([expr {$inverted ? {inverted, NOR2B} : {OR2}}])"
}
puts "Mask: [llength $mask_registers] registers, [llength $mask_gates] clock gates, [llength $mask_cells] cone cells,\
  $changed_count map gates"

# POWER
global_connect

# FIRST PLACES
# Each new cell starts at the mean of the cells it connects to, 1.0 cells first; three passes settle the cells that
# connect only to new ones.
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor eq $inst || ([$neighbor getPlacementStatus] eq "NONE" && ![dict exists $placed $neighbor])} {
          continue
        }
        if {[[$neighbor getMaster] isBlock]} {
          set box [$other getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          lassign [mask_center $neighbor] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "[$inst getName] has no placed neighbor"
  }
}

# RESET AND SCAN ENABLE
# Each new register takes its reset from the nearest 1.0 register of its unit that has one, and every new cell its
# scan enable from the nearest 1.0 cell of the same kind, so these nets grow only by a local load.
proc mask_unit {name} {
  return [lindex [split [mask_plain $name] .] 0]
}

set reset_registers [dict create]
foreach inst $old_registers {
  set net [[$inst findITerm RESET_B] getNet]
  lassign [mask_source $net] source
  if {$source ne "" && ![string match sg13g2_tie* [[$source getMaster] getName]]} {
    dict lappend reset_registers [mask_unit [$inst getName]] $inst
  }
}
foreach entry $mask_registers {
  set inst [$block findInst [mask_escape [lindex $entry 0]]]
  set unit [mask_unit [$inst getName]]
  set neighbor [mask_nearest $inst [dict get $reset_registers $unit]]
  mask_connect $inst RESET_B [[$neighbor findITerm RESET_B] getNet]
  set neighbor [mask_nearest $inst $old_registers]
  mask_connect $inst SCE [[$neighbor findITerm SCE] getNet]
}
foreach entry $mask_gates {
  set inst [$block findInst [mask_escape [lindex $entry 0]]]
  set neighbor [mask_nearest $inst $old_gates]
  mask_connect $inst SCE [[$neighbor findITerm SCE] getNet]
}

# LEGAL PLACES
proc mask_legalize {} {
  set wanted [dict create]
  dict for {name value} $::mask_new {
    dict set wanted $name [[[ord::get_db_block] findInst $name] getLocation]
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::mask_new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Cells that legalization took far from where their connections put them.
  dict for {name location} $wanted {
    lassign $location x y
    lassign [[[ord::get_db_block] findInst $name] getLocation] new_x new_y
    set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
    if {$moved > 20} {
      puts [format "Mask placement: %s moved %.1f um in legalization" $name $moved]
    }
  }
}
set ::mask_new [dict create]
foreach inst $new_cells {
  dict set ::mask_new [$inst getName] 1
}

# FREE SITES FOR EACH GATE'S EIGHT
# The spine is about two thirds full, and legalization spread 32 registers that started at one place over free sites
# up to 280 um apart (run mtest), so a gate's eight shared a long clock net. Each gate and its registers go instead to
# the free gaps of the rows nearest the middle of their connections, filled gap by gap from the nearest, so that they
# stay together. Gaps are counted between the 1.0 cells.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [[[lindex [$block getRows] 0] getBBox] yMin]
set occupied [dict create]
foreach inst $old_instances {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {([$box yMin] - $row_bottom) / $row_height}]
  set last [expr {([$box yMax] - $row_bottom - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied [expr {$row_bottom + $index * $row_height}] [list [$box xMin] [$box xMax]]
  }
}
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set edge [$box xMin]
  set intervals [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  foreach interval [concat $intervals [list [list [$box xMax] [$box xMax]]]] {
    lassign $interval left right
    set left [expr {min($left, [$box xMax])}]
    if {$left > $edge} {
      lappend gaps [list $y $edge $left $row]
    }
    set edge [expr {max($edge, $right)}]
  }
}
puts "Mask placement: [llength $gaps] free gaps in [llength [$block getRows]] rows"

set groups [dict create]
foreach entry $mask_registers {
  lassign $entry name master pins gate
  dict lappend groups $gate [$block findInst [mask_escape $name]]
}
# Each gate drives its eight through a leaf buffer of their own, placed amid them: run mtest2 showed that a gate of
# the smallest size driving its eight and their wire directly gave 0.63 ns of slew at their clock pins and clocked
# them 0.8 ns late, which broke hold on a scan link into them.
set leaf_index 0
dict for {gate registers} $groups {
  set gate_inst [$block findInst [mask_escape $gate]]
  set gate_net [[$gate_inst findITerm GCLK] getNet]
  set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "mask_clock_leaf_$leaf_index"]
  set leaf_net [odb::dbNet_create $block "mask_leaf_clock_$leaf_index"]
  $leaf_net setSigType CLOCK
  mask_connect $leaf A $gate_net
  mask_connect $leaf X $leaf_net
  foreach inst $registers {
    [$inst findITerm CLK] disconnect
    mask_connect $inst CLK $leaf_net
  }
  dict set ::mask_new [$leaf getName] 1
  lappend new_cells $leaf
  incr leaf_index
  set cells [concat [list $gate_inst] [lrange $registers 0 3] [list $leaf] [lrange $registers 4 end]]
  set want_x [mask_mean [lmap inst $registers {lindex [mask_center $inst] 0}]]
  set want_y [mask_mean [lmap inst $registers {lindex [mask_center $inst] 1}]]

  set ranked [lsort -real -index 0 [lmap gap $gaps {
    lassign $gap y left right
    set nearest_x [expr {max($left, min($right, $want_x))}]
    list [expr {abs($nearest_x - $want_x) + abs($y - $want_y)}] $gap
  }]]
  set placed_cells 0
  set farthest 0
  foreach entry $ranked {
    lassign $entry distance gap
    lassign $gap y left right row
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
    set index [lsearch -exact $gaps $gap]
    while {$placed_cells < [llength $cells]} {
      set inst [lindex $cells $placed_cells]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $right} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
      incr placed_cells
      set farthest [expr {max($farthest, $distance)}]
    }
    set gaps [lreplace $gaps $index $index [list $y $x $right $row]]
    if {$placed_cells == [llength $cells]} {
      break
    }
  }
  puts [format "Mask placement: %s and its registers in free gaps up to %.0f um from their connections" $gate \
    [expr {$farthest / 1000.0}]]
}
mask_legalize


# CLOCK SUBTREE
# The new registers sit behind twelve new gates, eight behind each. Each unit's four gates get one new clock buffer,
# hung at a branch net of the 1.0 tree (one that drives only tree buffers, never a register or gate, and reaches the
# clock pin through buffers alone, so its clock is free-running) near them, whose
# arrival plus the new buffer, gate and leaf buffer stages (each the median of the 1.0 tree's stages of that kind)
# lies nearest the mean arrival of the spine's registers at slow. No 1.0 leaf gains a sink.
set spine_arrivals {}
foreach inst $old_registers {
  lappend spine_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set spine_mean [mask_mean $spine_arrivals]

# Stage delays of the 1.0 tree, from clock input to clock output of its gates and its tree buffers.
set gate_delays {}
foreach gate $old_gates {
  set input_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  set output_arrival [get_property [get_pins [$gate getName]/GCLK] arrival_max_rise]
  if {$input_arrival ne "" && $output_arrival ne ""} {
    lappend gate_delays [expr {$output_arrival - $input_arrival}]
  }
}
set buffer_delays {}
set leaf_delays {}
set branch_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set branch 1
  set loads 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match sg13g2_buf_* $master]} {
      incr loads
    } else {
      set branch 0
    }
  }
  if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_buf_16"} {
    set name [$driver getName]
    set output_arrival [get_property [get_pins $name/X] arrival_max_rise]
    set input_arrival [get_property [get_pins $name/A] arrival_max_rise]
    if {$output_arrival ne "" && $input_arrival ne ""} {
      lappend buffer_delays [expr {$output_arrival - $input_arrival}]
    }
  }
  # Leaf buffers of the 1.0 tree: buffers whose loads include registers.
  if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]
      && ![dict exists $::mask_new [$driver getName]]} {
    set registers_driven 0
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
        incr registers_driven
      }
    }
    if {$registers_driven} {
      set name [$driver getName]
      set output_arrival [get_property [get_pins $name/X] arrival_max_rise]
      set input_arrival [get_property [get_pins $name/A] arrival_max_rise]
      if {$output_arrival ne "" && $input_arrival ne ""} {
        lappend leaf_delays [expr {$output_arrival - $input_arrival}]
      }
    }
  }
  if {$branch && $loads && $driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]
      && [lindex [mask_source $net] 0] eq ""} {
    lappend branch_nets $net
  }
}
set subtree_delay [expr {[mask_median $gate_delays] + [mask_median $buffer_delays] + [mask_median $leaf_delays]}]
puts [format "Mask clock: spine mean %.3f ns at slow, gate stage %.3f ns, buffer stage %.3f ns, leaf stage %.3f ns,\
  %d branch nets" $spine_mean [mask_median $gate_delays] [mask_median $buffer_delays] [mask_median $leaf_delays] \
  [llength $branch_nets]]

set unit_gates [dict create]
foreach entry $mask_gates {
  set inst [$block findInst [mask_escape [lindex $entry 0]]]
  dict lappend unit_gates [mask_unit [$inst getName]] $inst
}
set clock_buffers {}
dict for {unit gates} $unit_gates {
  set centers [lmap gate $gates {mask_center $gate}]
  set center [list [mask_mean [lmap c $centers {lindex $c 0}]] [mask_mean [lmap c $centers {lindex $c 1}]]]

  # Branch nets within 250 um of the gates, by the place of their driver.
  set best ""
  set best_error 1e9
  foreach net $branch_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[mask_distance $center [mask_center $driver]] > 250000} {
      continue
    }
    set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival + $subtree_delay - $spine_mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "no branch net of the clock tree within 250 um of the new gates of $unit"
  }

  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] "mask_clock_buffer_$unit"]
  set output [odb::dbNet_create $block "mask_clock_$unit"]
  $output setSigType CLOCK
  mask_connect $buffer A $best
  mask_connect $buffer X $output
  foreach gate $gates {
    mask_connect $gate CLK $output
  }
  $buffer setLocation [expr {int([lindex $center 0])}] [expr {int([lindex $center 1])}]
  $buffer setPlacementStatus PLACED
  dict set ::mask_new [$buffer getName] 1
  lappend new_cells $buffer
  lappend clock_buffers $buffer
  puts [format "Mask clock: %s gates on %s, tap %s at %.3f ns, expected registers at %.3f ns" $unit \
    [$buffer getName] [$best getName] $best_arrival [expr {$best_arrival + $subtree_delay}]]
}
global_connect

# SCAN CHAINS
# Each unit's new registers join the chain whose link (a 1.0 register feeding the scan input of the next) passes
# nearest to them, in nearest-neighbor order from that link.
set links {}
foreach inst $old_registers {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [mask_source $net] source
  if {$source ne "" && [string match sg13g2_sdfrbpq_* [[$source getMaster] getName]]} {
    lappend links $inst
  }
}
set unit_registers [dict create]
foreach entry $mask_registers {
  set inst [$block findInst [mask_escape [lindex $entry 0]]]
  dict lappend unit_registers [mask_unit [$inst getName]] $inst
}
dict for {unit registers} $unit_registers {
  set centers [lmap inst $registers {mask_center $inst}]
  set center [list [mask_mean [lmap c $centers {lindex $c 0}]] [mask_mean [lmap c $centers {lindex $c 1}]]]
  set next ""
  set best_distance 1e18
  foreach inst $links {
    set distance [mask_distance $center [mask_center $inst]]
    if {$distance < $best_distance && ![dict exists $::mask_new [$inst getName]]} {
      set next $inst
      set best_distance $distance
    }
  }
  set scan_net [[$next findITerm SCD] getNet]
  set here [mask_center $next]
  set order {}
  set left $registers
  while {[llength $left]} {
    set nearest [mask_nearest_point $here $left]
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set here [mask_center $nearest]
  }
  foreach inst $order {
    mask_connect $inst SCD $scan_net
    set scan_net [[$inst findITerm Q] getNet]
  }
  [$next findITerm SCD] disconnect
  mask_connect $next SCD $scan_net
  puts "Mask scan: [llength $order] registers of $unit ahead of [$next getName]"
}

mask_legalize
puts "Mask: [llength $new_cells] cells added"
