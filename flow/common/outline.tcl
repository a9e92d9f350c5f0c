# OUTLINE FROM THE SYNTHESIS REPORT
# The floorplan removes the buffers that ABC added, so they are left out of the
# cell area. Every flop becomes its scan twin at the floorplan, and the shared
# tie cell of the reset pins is split into one per flop, so each flop counts
# with its twin's area and a tie cell. The height snaps to the row, and the
# width to two sites, so that a pin at the centre of the north edge stays on a
# track in mirrored placements.

set report $::env(REPORTS_DIR)/synth_stat.txt
set site_width 0.48
set row_height 3.78
lassign $::env(OUTLINE_MARGIN) margin_x margin_y
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]

set cell_area 0.0
set cell_count 0
set buffer_area 0.0
set macro_area 0.0
set macro_count 0
# With modules kept in the hierarchy, the report lists each module and then the whole design, which alone is read.
set stream [open $report r]
set text [read $stream]
close $stream
set whole [string first "=== design hierarchy ===" $text]
if {$whole >= 0} {
  set text [string range $text $whole end]
}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)\s*$} $line -> count name]} {
    continue
  }
  set master [[ord::get_db] findMaster $name]
  if {[regexp {^sg13g2_df} $name]} {
    set twin [[ord::get_db] findMaster [string replace $name 0 6 sg13g2_s]]
    set tie [[ord::get_db] findMaster sg13g2_tiehi]
    if {$twin eq "NULL"} {
      error "outline: no scan twin of $name"
    }
    set master $twin
    set flop_extra [expr {[ord::dbu_to_microns [$tie getWidth]] * [ord::dbu_to_microns [$tie getHeight]]}]
  } else {
    set flop_extra 0.0
  }
  set area [expr {$count * ([ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] + $flop_extra)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count $count
  } elseif {[string match sg13g2_buf_* $name]} {
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count $count
  }
}

set die_height [expr {round($::env(OUTLINE_HEIGHT) / $row_height) * $row_height}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / (2 * $site_width)) * 2 * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

# FROZEN OUTLINE
# Once the outline is frozen, OUTLINE_WIDTH holds it, and the utilization that the synthesis gives is printed.
if {[info exists ::env(OUTLINE_WIDTH)] && $::env(OUTLINE_WIDTH) ne ""} {
  puts [format "Outline width %.2f um from the synthesis, frozen at %.2f um" $die_width $::env(OUTLINE_WIDTH)]
  set die_width $::env(OUTLINE_WIDTH)
  set core_width [expr {$die_width - 2 * $margin_x}]
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts "Outline from $report"
puts [format "  standard cells  %10.0f um2  %d cells, without %.0f um2 of ABC buffers" $cell_area $cell_count $buffer_area]
puts [format "  macros          %10.0f um2  %d instances" $macro_area $macro_count]
puts [format "  core at %.1f%%   %10.0f um2  %.2f x %.2f um" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width * $core_height}] $core_width $core_height]
puts [format "  die                            %.2f x %.2f um" $die_width $die_height]
