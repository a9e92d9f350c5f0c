# NAMES AND NETS
proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [eco_escape $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [eco_escape $name]]
    $net setSigType SIGNAL
  }
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# The net that a boundary of the cones names in the routed database.
proc eco_reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    new {
      return [eco_find_net $first]
    }
    register {
      if {![dict exists $::eco_registers_by_name $first]} {
        error "register $first is not in the routed database"
      }
      set iterm [[dict get $::eco_registers_by_name $first] findITerm Q]
      if {[$iterm getNet] eq "NULL"} {
        error "register $first has no net on its output"
      }
      return [$iterm getNet]
    }
    partition {
      set iterm [[$block findInst $first] findITerm [eco_escape $second]]
      if {$iterm eq "NULL"} {
        set iterm [[$block findInst $first] findITerm $second]
      }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [eco_find_net "$first.$second"]
      }
      return [$iterm getNet]
    }
    port {
      return [[$block findBTerm [eco_escape $first]] getNet]
    }
    default {
      error "no rule for the boundary $reference"
    }
  }
}

# Top-level unit of a name
proc eco_unit {name} {
  return [lindex [split [eco_plain $name] .] 0]
}

# PLACES AND DISTANCES
proc eco_mean {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc eco_median {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The nearest instance among candidates, by the center of each.
proc eco_nearest {inst candidates} {
  return [eco_nearest_point [eco_center $inst] $candidates]
}

proc eco_nearest_point {here candidates} {
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    set distance [eco_distance $here [eco_center $candidate]]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# CELLS AND DRIVERS
proc eco_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_*lgcp* $master]
    || [[$inst getMaster] isBlock]}]
}

proc eco_is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc eco_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

# The driving cell of a net behind buffers and delay cells, and whether inverters between them invert it.
proc eco_source {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![eco_is_repeater $driver]} {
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

# CONES FILE
# scripts/eco_cones.py starts the names of its four lists, and of the cells and nets that it adds, with the ECO's name
# (mask_registers, mask_cell_1 and so on). The cells and nets that the steps below add start with it too, so that a
# later ECO on the same top, under a name of its own, meets no name already taken.
proc eco_read_cones {path name} {
  source $path
  set ::eco_name $name
  set ::eco_label [string totitle $name]
  foreach kind {registers gates cells changed} {
    set ::eco_$kind [set ${name}_$kind]
  }
  set ::eco_kept [expr {[info exists ${name}_kept] ? [set ${name}_kept] : {}}]
}

# The routed net of a net that synthesis kept by name, once eco_connect_cells has run.
proc eco_kept_net {name} {
  foreach {net reference} $::eco_kept {
    if {$net eq $name} {
      return [eco_reference_net $reference]
    }
  }
  error "the cones keep no net $name"
}

# NEW CELLS
# Yosys names a register after its signal, with the cell type appended ($_DFF_PN0_ and the like). Registers become
# their scan twins here, as the floorplan of 1.0 made every flop one. An edit script appends the cells of its own
# rules to eco_new_cells before eco_place_cells, so that they are placed with the others.
proc eco_add_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set ::eco_registers_by_name [dict create]
  set ::eco_old_registers {}
  set ::eco_old_gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master]} {
      regsub {\$_[A-Z0-9_]+_(_[0-9]+)?$} [eco_plain [$inst getName]] {} base
      dict set ::eco_registers_by_name $base $inst
      lappend ::eco_old_registers $inst
    } elseif {[string match sg13g2_slgcp_* $master]} {
      lappend ::eco_old_gates $inst
    }
  }
  set ::eco_old_instances [$block getInsts]

  set ::eco_new_cells {}
  foreach entry $::eco_registers {
    lassign $entry name master pins gate output
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] [eco_escape $name]]
    dict set ::eco_registers_by_name [regsub {\$_[A-Z0-9_]+_(_[0-9]+)?$} $name {}] $inst
    eco_connect $inst Q [eco_find_net $output]
    lappend ::eco_new_cells $inst
  }
  foreach entry $::eco_gates {
    lassign $entry name master pins output
    set inst [odb::dbInst_create $block [$db findMaster $master] [eco_escape $name]]
    set net [eco_find_net $output]
    $net setSigType CLOCK
    eco_connect $inst GCLK $net
    lappend ::eco_new_cells $inst
  }
  foreach entry $::eco_cells {
    lassign $entry name master pins
    lappend ::eco_new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
  }
}

# CONNECTIONS
proc eco_connect_cells {} {
  set block [ord::get_db_block]
  foreach entry $::eco_registers {
    lassign $entry name master pins gate
    set inst [$block findInst [eco_escape $name]]
    dict for {pin reference} $pins {
      eco_connect $inst $pin [eco_reference_net $reference]
    }
    # A register on the clock port gets its clock from eco_clock_subtree.
    if {$gate ne ""} {
      set gate_net [[[$block findInst [eco_escape $gate]] findITerm GCLK] getNet]
      eco_connect $inst CLK $gate_net
    }
  }
  foreach entry $::eco_gates {
    lassign $entry name master pins
    set inst [$block findInst [eco_escape $name]]
    dict for {pin reference} $pins {
      eco_connect $inst $pin [eco_reference_net $reference]
    }
  }
  foreach entry $::eco_cells {
    lassign $entry name master pins
    set inst [$block findInst $name]
    dict for {pin reference} $pins {
      eco_connect $inst $pin [eco_reference_net $reference]
    }
  }
}

# CONES OF CHANGED REGISTERS
# The combinational cone of a register's D pin, by cell name.
proc eco_d_cone {register} {
  set cone [dict create]
  set nets [list [[$register findITerm D] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [eco_is_register $inst] || [dict exists $cone [$inst getName]]} {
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
  return $cone
}

# The pins where the output of origin enters the D cone of a register, each with whether it arrives inverted. Only
# cells whose every load is in the cone or is the register's D pin count, so an edit on such a pin leaves every
# other path as it was. Of a chain of cone cells on the signal (an inverter, say), the pin nearest origin is kept.
proc eco_entry_pins {register origin} {
  set cone [eco_d_cone $register]
  set entries {}
  dict for {name inst} $cone {
    set own 1
    foreach load [[[eco_output_iterm $inst] getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {!([dict exists $cone [$load_inst getName]] || ($load_inst eq $register && [[$load getMTerm] getName] eq "D"))} {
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
      lassign [eco_source [$input getNet]] source inverted
      if {$source eq $origin} {
        lappend entries [list $input $inverted]
      }
    }
  }
  set candidates [lmap entry $entries {[[lindex $entry 0] getInst] getName}]
  set upstream {}
  foreach entry $entries {
    set driver [[eco_output_iterm_of_net [[lindex $entry 0] getNet]] getInst]
    if {[$driver getName] ni $candidates} {
      lappend upstream $entry
    }
  }
  return $upstream
}

# LEGAL PLACES
proc eco_legalize {} {
  set wanted [dict create]
  dict for {name value} $::eco_new {
    dict set wanted $name [[[ord::get_db_block] findInst $name] getLocation]
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::eco_new [$inst getName]]} {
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
      puts [format "%s placement: %s moved %.1f um in legalization" $::eco_label $name $moved]
    }
  }
}

# PLACEMENT
proc eco_place_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  global_connect

  # First places
  # Each new cell starts at the mean of the cells it connects to, 1.0 cells first; three passes settle the cells
  # that connect only to new ones.
  set placed [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $::eco_new_cells {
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
            lassign [eco_center $neighbor] x y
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
  foreach inst $::eco_new_cells {
    if {![dict exists $placed $inst]} {
      error "[$inst getName] has no placed neighbor"
    }
  }

  # Reset and scan enable
  # Each new register takes its reset from the nearest 1.0 register of its unit that has one, and every new cell
  # its scan enable from the nearest 1.0 cell of the same kind, so these nets grow only by a local load.
  set reset_registers [dict create]
  foreach inst $::eco_old_registers {
    set net [[$inst findITerm RESET_B] getNet]
    lassign [eco_source $net] source
    if {$source ne "" && ![string match sg13g2_tie* [[$source getMaster] getName]]} {
      dict lappend reset_registers [eco_unit [$inst getName]] $inst
    }
  }
  foreach entry $::eco_registers {
    set inst [$block findInst [eco_escape [lindex $entry 0]]]
    set unit [eco_unit [$inst getName]]
    set neighbor [eco_nearest $inst [dict get $reset_registers $unit]]
    eco_connect $inst RESET_B [[$neighbor findITerm RESET_B] getNet]
    set neighbor [eco_nearest $inst $::eco_old_registers]
    eco_connect $inst SCE [[$neighbor findITerm SCE] getNet]
  }
  foreach entry $::eco_gates {
    set inst [$block findInst [eco_escape [lindex $entry 0]]]
    set neighbor [eco_nearest $inst $::eco_old_gates]
    eco_connect $inst SCE [[$neighbor findITerm SCE] getNet]
  }

  set ::eco_new [dict create]
  foreach inst $::eco_new_cells {
    dict set ::eco_new [$inst getName] 1
  }

  # Free sites for each gate's registers
  # The spine is about two thirds full, and legalization spread 32 registers that started at one place over free
  # sites up to 280 um apart (run mtest), so a gate's eight shared a long clock net. Each gate and its registers go
  # instead to the free gaps of the rows nearest the middle of their connections, filled gap by gap from the
  # nearest, so that they stay together. Gaps are counted between the 1.0 cells.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_bottom [[[lindex [$block getRows] 0] getBBox] yMin]
  set occupied [dict create]
  foreach inst $::eco_old_instances {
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
  puts "$::eco_label placement: [llength $gaps] free gaps in [llength [$block getRows]] rows"

  # A new register behind a 1.0 gate would move that gate and add a load to a 1.0 leaf, so it has no rule here.
  # Registers on the clock port form one group for each unit, keyed by the unit.
  set new_gates [lmap entry $::eco_gates {lindex $entry 0}]
  set groups [dict create]
  foreach entry $::eco_registers {
    lassign $entry name master pins gate
    set inst [$block findInst [eco_escape $name]]
    if {$gate eq ""} {
      dict lappend groups "clock [eco_unit [$inst getName]]" $inst
      continue
    }
    if {$gate ni $new_gates} {
      error "new register $name is clocked by $gate, which is not a new clock gate"
    }
    dict lappend groups $gate $inst
  }
  set ::eco_clock_leaves [dict create]
  # Each gate drives its registers through a leaf buffer of their own, placed amid them: run mtest2 showed that a
  # gate of the smallest size driving its eight and their wire directly gave 0.63 ns of slew at their clock pins
  # and clocked them 0.8 ns late, which broke hold on a scan link into them.
  set leaf_index 0
  dict for {gate registers} $groups {
    set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "${::eco_name}_clock_leaf_$leaf_index"]
    set leaf_net [odb::dbNet_create $block "${::eco_name}_leaf_clock_$leaf_index"]
    $leaf_net setSigType CLOCK
    if {[lindex $gate 0] eq "clock"} {
      set gate_inst ""
      dict set ::eco_clock_leaves [lindex $gate 1] $leaf
    } else {
      set gate_inst [$block findInst [eco_escape $gate]]
      eco_connect $leaf A [[$gate_inst findITerm GCLK] getNet]
    }
    eco_connect $leaf X $leaf_net
    foreach inst $registers {
      [$inst findITerm CLK] disconnect
      eco_connect $inst CLK $leaf_net
    }
    dict set ::eco_new [$leaf getName] 1
    lappend ::eco_new_cells $leaf
    incr leaf_index
    set half [expr {[llength $registers] / 2}]
    set cells [concat [expr {$gate_inst eq "" ? {} : [list $gate_inst]}] [lrange $registers 0 [expr {$half - 1}]] \
      [list $leaf] [lrange $registers $half end]]
    set want_x [eco_mean [lmap inst $registers {lindex [eco_center $inst] 0}]]
    set want_y [eco_mean [lmap inst $registers {lindex [eco_center $inst] 1}]]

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
    puts [format "%s placement: %s and its registers in free gaps up to %.0f um from their connections" \
      $::eco_label $gate [expr {$farthest / 1000.0}]]
  }
  eco_legalize
}

# CLOCK SUBTREE
# Each unit's new gates get one new clock buffer, hung at a branch net of the 1.0 tree (one that drives only tree
# buffers, never a register or gate, and reaches the clock pin through buffers alone, so its clock is free-running)
# near them, whose arrival plus the new buffer, gate and leaf buffer stages (each the median of the 1.0 tree's
# stages of that kind) lies nearest the mean arrival of the spine's registers at slow. No 1.0 leaf gains a sink.
proc eco_clock_subtree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set spine_arrivals {}
  foreach inst $::eco_old_registers {
    lappend spine_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  set spine_mean [eco_mean $spine_arrivals]

  # Stage delays of the 1.0 tree, from clock input to clock output of its gates and its tree buffers.
  set gate_delays {}
  foreach gate $::eco_old_gates {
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
        && ![dict exists $::eco_new [$driver getName]]} {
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
        && [lindex [eco_source $net] 0] eq ""} {
      lappend branch_nets $net
    }
  }
  set subtree_delay [expr {[eco_median $gate_delays] + [eco_median $buffer_delays] + [eco_median $leaf_delays]}]
  puts [format "%s clock: spine mean %.3f ns at slow, gate stage %.3f ns, buffer stage %.3f ns, leaf stage %.3f ns,\
    %d branch nets" $::eco_label $spine_mean [eco_median $gate_delays] [eco_median $buffer_delays] \
    [eco_median $leaf_delays] [llength $branch_nets]]

  set unit_gates [dict create]
  foreach entry $::eco_gates {
    set inst [$block findInst [eco_escape [lindex $entry 0]]]
    dict lappend unit_gates [eco_unit [$inst getName]] $inst
  }
  dict for {unit gates} $unit_gates {
    set centers [lmap gate $gates {eco_center $gate}]
    set center [list [eco_mean [lmap c $centers {lindex $c 0}]] [eco_mean [lmap c $centers {lindex $c 1}]]]

    # Branch nets within 250 um of the gates, by the place of their driver.
    set best ""
    set best_error 1e9
    foreach net $branch_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {[eco_distance $center [eco_center $driver]] > 250000} {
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

    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] "${::eco_name}_clock_buffer_$unit"]
    set output [odb::dbNet_create $block "${::eco_name}_clock_$unit"]
    $output setSigType CLOCK
    eco_connect $buffer A $best
    eco_connect $buffer X $output
    foreach gate $gates {
      eco_connect $gate CLK $output
    }
    $buffer setLocation [expr {int([lindex $center 0])}] [expr {int([lindex $center 1])}]
    $buffer setPlacementStatus PLACED
    dict set ::eco_new [$buffer getName] 1
    lappend ::eco_new_cells $buffer
    puts [format "%s clock: %s gates on %s, tap %s at %.3f ns, expected registers at %.3f ns" $::eco_label $unit \
      [$buffer getName] [$best getName] $best_arrival [expr {$best_arrival + $subtree_delay}]]
  }

  # Registers on the clock port
  # Their leaf buffer hangs on a new buffer of its own at a branch net chosen as for the gates, with no gate stage.
  set root_delay [expr {[eco_median $buffer_delays] + [eco_median $leaf_delays]}]
  dict for {unit leaf} $::eco_clock_leaves {
    set center [eco_center $leaf]
    set best ""
    set best_error 1e9
    foreach net $branch_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {[eco_distance $center [eco_center $driver]] > 250000} {
        continue
      }
      set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      set error [expr {abs($arrival + $root_delay - $spine_mean)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      error "no branch net of the clock tree within 250 um of the new registers of $unit"
    }

    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] "${::eco_name}_root_buffer_$unit"]
    set output [odb::dbNet_create $block "${::eco_name}_root_clock_$unit"]
    $output setSigType CLOCK
    eco_connect $buffer A $best
    eco_connect $buffer X $output
    eco_connect $leaf A $output
    $buffer setLocation [lindex $center 0] [lindex $center 1]
    $buffer setPlacementStatus PLACED
    dict set ::eco_new [$buffer getName] 1
    lappend ::eco_new_cells $buffer
    puts [format "%s clock: %s registers on %s, tap %s at %.3f ns, expected registers at %.3f ns" $::eco_label \
      $unit [$buffer getName] [$best getName] $best_arrival [expr {$best_arrival + $root_delay}]]
  }
  global_connect
}

# SCAN CHAINS
# Each unit's new registers join the chain whose link (a 1.0 register feeding the scan input of the next) passes
# nearest to them, in nearest-neighbor order from that link.
proc eco_scan_chains {} {
  set block [ord::get_db_block]
  set links {}
  foreach inst $::eco_old_registers {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [eco_source $net] source
    if {$source ne "" && [string match sg13g2_sdfrbpq_* [[$source getMaster] getName]]} {
      lappend links $inst
    }
  }
  set unit_registers [dict create]
  foreach entry $::eco_registers {
    set inst [$block findInst [eco_escape [lindex $entry 0]]]
    dict lappend unit_registers [eco_unit [$inst getName]] $inst
  }
  dict for {unit registers} $unit_registers {
    set centers [lmap inst $registers {eco_center $inst}]
    set center [list [eco_mean [lmap c $centers {lindex $c 0}]] [eco_mean [lmap c $centers {lindex $c 1}]]]
    set next ""
    set best_distance 1e18
    foreach inst $links {
      set distance [eco_distance $center [eco_center $inst]]
      if {$distance < $best_distance && ![dict exists $::eco_new [$inst getName]]} {
        set next $inst
        set best_distance $distance
      }
    }
    set scan_net [[$next findITerm SCD] getNet]
    set here [eco_center $next]
    set order {}
    set left $registers
    while {[llength $left]} {
      set nearest [eco_nearest_point $here $left]
      lappend order $nearest
      set left [lsearch -all -inline -not -exact $left $nearest]
      set here [eco_center $nearest]
    }
    foreach inst $order {
      eco_connect $inst SCD $scan_net
      set scan_net [[$inst findITerm Q] getNet]
    }
    [$next findITerm SCD] disconnect
    eco_connect $next SCD $scan_net
    puts "$::eco_label scan: [llength $order] registers of $unit ahead of [$next getName]"
  }
}
