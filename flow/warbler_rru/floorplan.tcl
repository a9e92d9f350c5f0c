source flow/common/pins.tcl

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
lassign $::env(OUTLINE_MARGIN) margin_x margin_y

# PARTITIONS
# u_channel0 to u_channel3 stand from west to east, the eastern two mirrored so that every inner side faces the
# spine between u_channel1 and u_channel2.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  error "expected four instances of $::env(PARTITION), found [llength $partitions]"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]

set band_x [expr {$margin_x + ceil(($::env(EDGE_BAND) - $margin_x) / $site_width) * $site_width}]
set band_y [expr {$margin_y + ceil(($::env(EDGE_BAND) - $margin_y) / $row_height) * $row_height}]
set channel [expr {floor($::env(CHANNEL_WIDTH) / $site_width) * $site_width}]
set spine [expr {$die_x1 - 2 * $band_x - 4 * $partition_width - 4 * $channel}]

set x $band_x
foreach name $partitions orientation {R0 R0 MY MY} {
  place_macro -macro_name $name -location [list $x $band_y] -orientation $orientation -exact
  set x [expr {$x + $partition_width + $channel}]
  if {$name eq [lindex $partitions 1]} {
    set x [expr {$x + $spine + $channel}]
  }
}
puts [format "Partitions at %.2f um from the west edge, spine %.2f um wide" $band_x $spine]

# KEEP-OUTS
cut_rows -halo_width_x 1.92 -halo_width_y $row_height

# SIDE PINS
# Every stream pin of the die faces the partition pin on its net, at the same height and on the same layer, so that
# a straight wire crosses the edge band: the heads on the west edge at u_channel0, the output and command streams on
# the east edge at u_channel3.
proc partition_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION)} {
      return $iterm
    }
  }
  return NULL
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
}

proc north_pin {name} {
  foreach pattern {clk rst_n scan_en test_mode scan_in* scan_out*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set side_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[north_pin $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterm [partition_pin [$bterm getNet]]
  if {$iterm eq "NULL"} {
    error "die pin $name reaches no partition pin"
  }
  set box [$iterm getBBox]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set edge [expr {$x < $die_x1 / 2 ? 0 : $die_x1}]
  place_pin -pin_name $name -layer [pin_layer $iterm] -location [list $edge $y] -pin_size {0.84 0.21} \
    -force_to_die_boundary
  incr side_count
}
puts "Side pins: $side_count placed at their partition pins"

# NORTH PINS
# Partition scan pins get a die pin straight above. The clock sits at the centre of the north edge, over the spine,
# with the reset, test pins and the spine's own chains beside it.
set centre [expr {round($die_x1 / 2 / $site_width) * $site_width}]
set spine_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk" || ![north_pin $name]} {
    continue
  }
  set iterm [partition_pin [$bterm getNet]]
  if {[string match scan_* $name] && $iterm ne "NULL"} {
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $name -layer [pin_layer $iterm] -location [list $x $die_y1] -pin_size {0.21 0.84} \
      -force_to_die_boundary
  } else {
    lappend spine_pins $name
  }
}
place_north_pins clk Metal4 $centre 0
place_north_pins [lsort -dictionary $spine_pins] Metal4 [expr {$centre + 19.2}] 9.6
