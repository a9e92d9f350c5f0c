# SPARE CELLS
# Groups of spare cells for metal-only changes, placed and fixed after the power grid and before global placement, so
# that the placer packs the logic around them and no later stage moves or removes them. doc/plan.rst gives the plan:
# the group, the regions and the pitch, and how a change uses each kind.
#
# SPARE_GROUP    the group's cells, each MASTER or MASTER*COUNT (tie cells are added to hold the inputs)
# SPARE_REGIONS  boxes in microns, x0 y0 x1 y1 each, where the level's logic is placed
# SPARE_PITCH    the largest pitch of the groups in a region: each region gets columns and rows of groups at an
#                equal pitch no larger than this, centred in it
# SPARE_WIDTH    the largest row width of a group, in microns, so that a group fits a channel
# SPARE_CLOCK    the clock port, whose net clocks the spare flops; the tree builder then hangs them on a leaf
#
# Every input is held by a tie cell with at most eight loads, Liberty's fanout limit. Flops keep their reset high,
# and their scan pins are stitched into the chains after global placement with the design's flops. Outputs are left
# open. Combinational spares and ties are marked not to be touched; the flops are not, since the tree builder stops
# on a flop that it may not touch (ODB-0370).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The group's cells.
set group_cells {}
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry *] master_name count
  if {$count eq ""} {
    set count 1
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is not in the library"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend group_cells $master
  }
}

# Inputs to hold: reset pins high, all other inputs low (clock and scan pins of flops aside).
proc spare_inputs {master} {
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    if {[$master findMTerm SCD] ne "NULL" && $name in {CLK SCD SCE}} {
      continue
    }
    if {$name eq "RESET_B"} {
      lappend high $name
    } else {
      lappend low $name
    }
  }
  return [list $low $high]
}

set tie_loads 8
set low_count 0
set high_count 0
foreach master $group_cells {
  lassign [spare_inputs $master] low high
  incr low_count [llength $low]
  incr high_count [llength $high]
}
set tielo [$db findMaster sg13g2_tielo]
set tiehi [$db findMaster sg13g2_tiehi]
set tie_cells {}
for {set i 0} {$i < ($low_count + $tie_loads - 1) / $tie_loads} {incr i} {
  lappend tie_cells $tielo
}
for {set i 0} {$i < ($high_count + $tie_loads - 1) / $tie_loads} {incr i} {
  lappend tie_cells $tiehi
}

# SHAPE
# Cells in rows of at most SPARE_WIDTH, widest first, each row filled before the next.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set max_width [spare_um $::env(SPARE_WIDTH)]
set shape_rows {}
set cells [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} [concat $group_cells $tie_cells]]
foreach master $cells {
  set placed 0
  for {set r 0} {$r < [llength $shape_rows]} {incr r} {
    set row [lindex $shape_rows $r]
    set used 0
    foreach m $row {
      incr used [$m getWidth]
    }
    if {$used + [$master getWidth] <= $max_width} {
      lset shape_rows $r [concat $row [list $master]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend shape_rows [list $master]
  }
}
set shape_width 0
foreach row $shape_rows {
  set used 0
  foreach m $row {
    incr used [$m getWidth]
  }
  set shape_width [expr {max($shape_width, $used)}]
}
set shape_height [expr {[llength $shape_rows] * $row_height}]

# OBSTACLES
# Placed cells (macros with their halos, the floorplan's fixed cells) and placement blockages, in 20 um bins.
set bin [spare_um 20]
set obstacles [dict create]
proc add_obstacle {x0 y0 x1 y1} {
  upvar obstacles obstacles bin bin
  for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
      dict lappend obstacles "$bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
  }
  add_obstacle $x0 $y0 $x1 $y1
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free_box {x0 y0 x1 y1} {
  upvar obstacles obstacles bin bin
  for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
      if {![dict exists $obstacles "$bx $by"]} {
        continue
      }
      foreach box [dict get $obstacles "$bx $by"] {
        lassign $box ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
          return 0
        }
      }
    }
  }
  return 1
}

# Rows by their lower edge, to find a row's orientation and extent.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc in_rows {x0 y0 x1 y1} {
  upvar rows rows row_height row_height
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    if {![dict exists $rows $y]} {
      return 0
    }
    set inside 0
    foreach row [dict get $rows $y] {
      lassign $row rx0 rx1
      if {$rx0 <= $x0 && $rx1 >= $x1} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc row_orient {y} {
  upvar rows rows
  return [lindex [dict get $rows $y] 0 2]
}

# The nearest free box of the group's shape to a point, on the site grid, searched up to 80 um away.
set first_row [lindex [$block getRows] 0]
set grid_x [[$first_row getBBox] xMin]
set grid_y [[$first_row getBBox] yMin]
proc find_site {cx cy} {
  upvar grid_x grid_x grid_y grid_y site_width site_width row_height row_height shape_width shape_width \
    shape_height shape_height obstacles obstacles bin bin rows rows
  set reach [spare_um 80]
  set x_base [expr {$grid_x + (($cx - $shape_width / 2 - $grid_x) / $site_width) * $site_width}]
  set y_base [expr {$grid_y + (($cy - $shape_height / 2 - $grid_y) / $row_height) * $row_height}]
  set candidates {}
  for {set dy [expr {-$reach / $row_height}]} {$dy <= $reach / $row_height} {incr dy} {
    for {set dx [expr {-$reach / $site_width}]} {$dx <= $reach / $site_width} {incr dx 2} {
      set x [expr {$x_base + $dx * $site_width}]
      set y [expr {$y_base + $dy * $row_height}]
      set distance [expr {hypot($x + $shape_width / 2 - $cx, $y + $shape_height / 2 - $cy)}]
      lappend candidates [list $distance $x $y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    set x1 [expr {$x + $shape_width}]
    set y1 [expr {$y + $shape_height}]
    if {[in_rows $x $y $x1 $y1] && [free_box $x $y $x1 $y1]} {
      return [list $x $y]
    }
  }
  return {}
}

# ANCHORS
# Each region gets columns and rows at an equal pitch no larger than SPARE_PITCH, each group at the centre of its cell.
set pitch [spare_um $::env(SPARE_PITCH)]
set anchors {}
foreach {x0 y0 x1 y1} $::env(SPARE_REGIONS) {
  set x0 [spare_um $x0]; set y0 [spare_um $y0]; set x1 [spare_um $x1]; set y1 [spare_um $y1]
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
  set row_count [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
  for {set j 0} {$j < $row_count} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend anchors [list [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $columns)}] \
        [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $row_count)}]]
    }
  }
}

# NETS
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
if {$clock_net eq "NULL"} {
  error "the clock port $::env(SPARE_CLOCK) has no net"
}

# GROUPS
set group 0
set held_cells {}
set held_nets {}
set spare_area 0
foreach anchor $anchors {
  set site [find_site {*}$anchor]
  if {![llength $site]} {
    error "no free place for spare group $group within 80 um of ([expr {[lindex $anchor 0] / double($dbu)}], [expr {[lindex $anchor 1] / double($dbu)}]) um"
  }
  lassign $site gx gy
  set prefix [format "spare_%02d" $group]

  # Instances in the shape's rows.
  set kind_count [dict create]
  set instances {}
  set y $gy
  foreach row $shape_rows {
    set x $gx
    foreach master $row {
      set kind [regsub {^sg13g2_} [$master getName] {}]
      dict incr kind_count $kind
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_[expr {[dict get $kind_count $kind] - 1}]"]
      $inst setOrient [row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      lappend instances $inst
      incr x [$master getWidth]
    }
    incr y $row_height
  }

  # Ties: each tie cell takes up to eight inputs of its level.
  set ties {lo {} hi {}}
  foreach inst $instances {
    set name [[$inst getMaster] getName]
    if {$name eq "sg13g2_tielo"} {
      dict lappend ties lo $inst
    } elseif {$name eq "sg13g2_tiehi"} {
      dict lappend ties hi $inst
    }
  }
  set tie_nets {lo {} hi {}}
  set tie_use {lo 0 hi 0}
  foreach level {lo hi} {
    set index 0
    foreach tie [dict get $ties $level] {
      set net [odb::dbNet_create $block "${prefix}_tie${level}_net_$index"]
      [$tie findITerm [expr {$level eq "lo" ? "L_LO" : "L_HI"}]] connect $net
      dict lappend tie_nets $level $net
      incr index
    }
  }
  foreach inst $instances {
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      continue
    }
    lassign [spare_inputs $master] low high
    foreach {level pins} [list lo $low hi $high] {
      foreach pin $pins {
        set use [dict get $tie_use $level]
        [$inst findITerm $pin] connect [lindex [dict get $tie_nets $level] [expr {$use / $tie_loads}]]
        dict set tie_use $level [expr {$use + 1}]
      }
    }
    if {[$master findMTerm SCD] ne "NULL"} {
      [$inst findITerm CLK] connect $clock_net
    } else {
      lappend held_cells $inst
    }
  }
  foreach inst $instances {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend held_cells $inst
    }
  }
  foreach level {lo hi} {
    lappend held_nets {*}[dict get $tie_nets $level]
  }
  puts [format "Spare group %s: %d cells at (%.2f, %.2f) um, %.2f x %.2f um" $prefix [llength $instances] \
    [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] [expr {$shape_width / double($dbu)}] \
    [expr {$shape_height / double($dbu)}]]
  incr group
}

# The grid was joined to the cells before the spares were added. global_connect skips a cell that may not be
# touched, so the spares are held only after it.
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# UTILIZATION
# As the flow reports it (cells and macros over the core), for the functional cells, which the outline was sized for,
# and for the spares beside them.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set functional_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match spare_* [$inst getName]]} {
    set functional_area [expr {$functional_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set spare_count [expr {$group * ([llength $group_cells] + [llength $tie_cells])}]
puts [format "Spare cells: %d groups of %d cells and %d ties, %d cells, %.1f um2" $group [llength $group_cells] \
  [llength $tie_cells] $spare_count [expr {$spare_area / double($dbu) / $dbu}]]
puts [format "Utilization: functional cells %.2f%%, spare cells %.2f%% beside them" \
  [expr {100.0 * $functional_area / $core_area}] [expr {100.0 * $spare_area / $core_area}]]
