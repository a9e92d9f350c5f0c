# PICTURE OF THE ECO'S REGION, BEFORE AND AFTER
# Three sessions, chosen by ECO_PICTURE_STEP (eco/rules.mk, make eco-picture):
#   names   reads the start database (ECO_PICTURE_ODB) and writes its instance names to ECO_PICTURE_NAMES;
#   after   reads the ECO's database, takes as new every instance not in that list, picks the 300 um square
#           that holds most new cells, writes it to ECO_PICTURE_AREA and draws it with the new cells highlighted;
#   before  reads the start database and draws the same square.
read_db $::env(ECO_PICTURE_ODB)
set block [ord::get_db_block]
set step $::env(ECO_PICTURE_STEP)

if {$step eq "names"} {
  set file [open $::env(ECO_PICTURE_NAMES) w]
  foreach inst [$block getInsts] {
    puts $file [$inst getName]
  }
  close $file
  exit
}

proc draw {file} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  lassign $::area x0 y0 x1 y1
  save_image -area [list $x0 $y0 $x1 $y1] -width $::env(ECO_PICTURE_WIDTH) $file
}

if {$step eq "after"} {
  set old [dict create]
  set file [open $::env(ECO_PICTURE_NAMES)]
  foreach name [split [read $file] "\n"] {
    dict set old $name 1
  }
  close $file
  set points {}
  set new {}
  foreach inst [$block getInsts] {
    if {[dict exists $old [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    lappend new $inst
  }
  if {![llength $new]} {
    error "no new cell in $::env(ECO_PICTURE_ODB)"
  }
  # The square centred on the new cell with most new cells within 150 um in x and y.
  set best 0
  foreach point $points {
    lassign $point x y
    set count 0
    foreach other $points {
      lassign $other u v
      if {abs($u - $x) <= 150 && abs($v - $y) <= 150} {
        incr count
      }
    }
    if {$count > $best} {
      set best $count
      set centre $point
    }
  }
  # Kept inside the die.
  lassign $centre x y
  set die [$block getDieArea]
  set x [expr {max([ord::dbu_to_microns [$die xMin]] + 150, min([ord::dbu_to_microns [$die xMax]] - 150, $x))}]
  set y [expr {max([ord::dbu_to_microns [$die yMin]] + 150, min([ord::dbu_to_microns [$die yMax]] - 150, $y))}]
  set ::area [list [expr {$x - 150}] [expr {$y - 150}] [expr {$x + 150}] [expr {$y + 150}]]
  set file [open $::env(ECO_PICTURE_AREA) w]
  puts $file $::area
  close $file
  foreach inst $new {
    gui::highlight_inst [$inst getName] 0
  }
  puts [format "ECO picture: %d new cells, %d of them in the square at (%.1f, %.1f) um" [llength $new] $best $x $y]
  draw $::env(ECO_PICTURE_FILE)
} else {
  set file [open $::env(ECO_PICTURE_AREA)]
  set ::area [string trim [read $file]]
  close $file
  draw $::env(ECO_PICTURE_FILE)
}
