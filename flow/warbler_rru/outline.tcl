# OUTLINE FROM THE PARTITION AND THE SPINE
# From west to east the die holds the edge band, P0, a channel, P1, a channel, the spine, a channel, P2, a channel,
# P3 and the edge band, with a band along the north and south edges too. The spine takes the top's own cells at the
# starting utilization over the partition's height.

set site_width 0.48
set row_height 3.78
lassign $::env(OUTLINE_MARGIN) margin_x margin_y
set utilization [expr {$::env(SPINE_UTILIZATION) / 100.0}]

set partition [[ord::get_db] findMaster $::env(PARTITION)]
if {$partition eq "NULL"} {
  error "no view of the partition $::env(PARTITION)"
}
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

# SCAN FLOPS
# Flops become their scan twins before the spine is sized, because the twins are larger. This also keeps
# scan_replace ahead of the power grid, which it does not survive on this kit.
scan_replace

# The floorplan removes the buffers that ABC added, so they are left out. It also gives every pin that is tied off
# a tie cell of its own, and most of the spine's ties hold unused partition inputs, so a tie counts once per load.
set cell_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set copies 1
  if {[string match sg13g2_tie* [$master getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set copies [expr {max(1, [llength [$net getITerms]] - 1 + [llength [$net getBTerms]])}]
  }
  set cell_area [expr {$cell_area + $copies * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count $copies
}

# Bands are at least EDGE_BAND wide and channels at most CHANNEL_WIDTH, both on the site and row grid.
set band_x [expr {$margin_x + ceil(($::env(EDGE_BAND) - $margin_x) / $site_width) * $site_width}]
set band_y [expr {$margin_y + ceil(($::env(EDGE_BAND) - $margin_y) / $row_height) * $row_height}]
set channel [expr {floor($::env(CHANNEL_WIDTH) / $site_width) * $site_width}]
set spine [expr {ceil($cell_area / $utilization / $partition_height / $site_width) * $site_width}]

# A frozen outline keeps SPINE_WIDTH, and the utilization that the synthesis gives is printed.
if {[info exists ::env(SPINE_WIDTH)] && $::env(SPINE_WIDTH) ne ""} {
  puts [format "Spine width %.2f um from the synthesis, frozen at %.2f um, %.1f%% utilization" $spine \
    $::env(SPINE_WIDTH) [expr {100.0 * $cell_area / $::env(SPINE_WIDTH) / $partition_height}]]
  set spine $::env(SPINE_WIDTH)
}

set die_width [expr {2 * $band_x + 4 * $partition_width + 4 * $channel + $spine}]
set die_height [expr {2 * $band_y + $partition_height}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts "Outline from the partition view and the synthesized cells"
puts [format "  spine cells     %10.0f um2  %d cells" $cell_area $cell_count]
puts [format "  partition             %.2f x %.2f um" $partition_width $partition_height]
puts [format "  spine                 %.2f x %.2f um" $spine $partition_height]
puts [format "  bands %.2f / %.2f um, channels %.2f um" $band_x $band_y $channel]
puts [format "  die                   %.2f x %.2f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]
