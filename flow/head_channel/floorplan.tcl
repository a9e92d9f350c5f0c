source flow/common/pins.tcl
source flow/common/flat_names.tcl

set block [ord::get_db_block]
flatten_names $block
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

# CORRIDOR BAND
# The northern third of the core carries the head lanes and the stream
# stations across the partition. The macros take the west side of the rest.
set band_rows [expr {int(round(($core_y1 - $core_y0) / $row_height / 3))}]
set band_y0 [expr {$core_y1 - $band_rows * $row_height}]

# MACROS
# Macros 0 and 1 hold buffer A, 2 and 3 buffer B. Each buffer is a facing
# pair: the lower macro mirrored with its pins on top, the upper one upright
# with its pins below, so both open onto one channel for their interface
# registers. The pairs stand back to back along the west edge and fill the
# height below the band. A routing corridor of 140 sites runs between the
# west edge and the macros: the macros leave no upright tracks, and nets from
# the band's west end down to the channels would otherwise detour round the
# east side. At 40 sites the routed tree and repair overflowed it by 97 nets
# (run p6).
set corridor 67.2
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  error "expected four macros, found [llength $macros]"
}
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# Each macro takes a whole number of rows, so that every macro edge starts on
# the row grid.
set macro_span [expr {ceil($macro_height / $row_height) * $row_height}]
set channel_rows [expr {int((($band_y0 - $core_y0) / $row_height - 4 * $macro_span / $row_height) / 2)}]
set channel_height [expr {$channel_rows * $row_height}]
set pair_height [expr {2 * $macro_span + $channel_height}]
set macro_x0 [expr {$core_x0 + $corridor}]
set channels {}
foreach {lower upper} $macros pair_y0 [list $core_y0 [expr {$band_y0 - $pair_height}]] {
  set upper_y0 [expr {$pair_y0 + $macro_span + $channel_height}]
  place_macro -macro_name $lower -location [list $macro_x0 $pair_y0] -orientation MX -exact
  place_macro -macro_name $upper -location [list $macro_x0 $upper_y0] -orientation R0 -exact
  lappend channels [list $lower $upper [list $macro_x0 [expr {$pair_y0 + $macro_height}] \
    [expr {$macro_x0 + $macro_width}] $upper_y0]]
}
puts [format "Macro column: channels of %.2f um, band from %.2f um" $channel_height $band_y0]

# KEEP-OUTS
# Rows stop short of every macro edge, and the corridor takes no cells. At 1.92 um off the macros' east edge,
# sign-off's DRC found 106 NW.b1 violations (run p10): the macro's n-well ends on its edge, the cells' n-well
# reaches 0.24 um beyond their own, and 1.68 um of p-well remained against 1.8. The ECO round moved the rows to
# 2.40 um (5 sites); since run p15 the floorplan cuts them there.
cut_rows -halo_width_x 2.40 -halo_width_y $row_height
create_blockage -region [list $core_x0 $core_y0 [expr {$core_x0 + $corridor}] $band_y0]

# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, which
# scan_replace does not survive on this kit, and ahead of the registers
# placed below, which need their final width. The chains are stitched after
# global placement.
scan_replace

# INTERFACE REGISTERS
# The capture registers have about 1 ns after the macro's clock-to-output,
# and the address and data registers drive the macro pins directly. They are
# placed here in rows along their macro's pin edge, each as near its pin as
# the rows allow, with the tie cells of the macro's unused pins and of the
# registers' resets, and are fixed once the macro placer has run. The cells
# are found by connection: all that share a net with a macro, passing over
# the clock net, which alone has more than a few pins.
proc net_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE"} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc is_tie {cell} {
  return [string match sg13g2_tie* [[$cell getMaster] getName]]
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Cells of one macro with the x they aim for: their pin's, or for the tie of
# a register, the register's.
proc macro_cells {macro} {
  set targets [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] <= 4} {
      foreach cell [net_cells $net] {
        dict set targets $cell [centre_x [$iterm getBBox]]
      }
    }
  }
  dict for {cell x} $targets {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        foreach other [net_cells [$iterm getNet]] {
          if {[is_tie $other] && ![dict exists $targets $other]} {
            dict set targets $other $x
          }
        }
      }
    }
  }
  return $targets
}

proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at [ord::dbu_to_microns $y] um"
}

# Places the cells in rows from the pin edge inward. Each cell, in order of
# its aim, takes the row where it lands nearest its aim, a row further from
# the pins counting as a shift of one row height. Returns the rows used.
proc place_in_rows {targets x0 x1 edge_y step row_height} {
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu 0.48]
  set row_cost [ord::microns_to_dbu $row_height]
  set cursors {}
  foreach entry [lsort -integer -index 1 [lmap {cell x} $targets {list $cell $x}]] {
    lassign $entry cell target
    set width [[$cell getMaster] getWidth]
    set aim [expr {$x0 + ((max(0, min($target - $width / 2, $x1 - $width) - $x0)) / $site) * $site}]
    set best_row [llength $cursors]
    set best_x $aim
    set best_cost [expr {$best_row * $row_cost}]
    set row 0
    foreach cursor $cursors {
      set x [expr {max($cursor, $aim)}]
      set cost [expr {abs($x - $aim) + $row * $row_cost}]
      if {$x + $width <= $x1 && $cost < $best_cost} {
        set best_row $row
        set best_x $x
        set best_cost $cost
      }
      incr row
    }
    if {$best_row == [llength $cursors]} {
      lappend cursors $x0
    }
    lset cursors $best_row [expr {$best_x + $width}]
    set y [ord::microns_to_dbu [expr {$edge_y + $step * ($best_row + ($step < 0)) * $row_height}]]
    $cell setOrient [row_orient $block $y]
    $cell setLocation $best_x $y
    $cell setPlacementStatus PLACED
    odb::dbBoolProperty_create $cell fix_after_macro_placement 1
  }
  return [llength $cursors]
}

set channel_of [dict create]
set channel_cells {}
set open_rows {}
foreach channel $channels pair {0 1} {
  lassign $channel lower upper
  set lower_cells [macro_cells [$block findInst $lower]]
  set upper_cells [dict remove [macro_cells [$block findInst $upper]] {*}[dict keys $lower_cells]]
  foreach cell [concat [dict keys $lower_cells] [dict keys $upper_cells]] {
    dict set channel_of [$cell getName] $pair
  }
  lappend channel_cells [list $lower_cells $upper_cells]
}

# DRIVERS OF BOTH CHANNELS
# Synthesis merges the identical muxes in front of the two buffers' data and
# address registers. A net from one driver into both channels would cross
# the macro column, so such a driver gets a copy for the second channel.
# Clock, reset and scan enable, the nets with more than a few pins, reach
# both channels anyway and are buffered later.
set shared_registers 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] > 4} {
    continue
  }
  set driver NULL
  set loads [dict create]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $channel_of $name]} {
      dict lappend loads [dict get $channel_of $name] $iterm
    }
  }
  if {$driver eq "NULL" || [dict size $loads] < 2} {
    continue
  }
  set original [$driver getInst]
  if {[is_tie $original]} {
    error "[$original getName] drives registers in both channels"
  }
  # The commit port's registers in the band feed both channels' data registers. Such a net is left whole for
  # repair to buffer: a copied register would be a second state element that the RTL does not have.
  # Its x1 drive left three such nets at 305 to 332 fF against the register's 300 fF limit at sign-off: routed, the
  # nets carried more than the global route's estimate, so repair at 20% margin saw no miss (runs p21 and p21e). The
  # register takes the x2 drive of its kind, whose limit is 600 fF.
  if {[string match sg13g2_*df* [[$original getMaster] getName]]} {
    set stronger [regsub {_1$} [[$original getMaster] getName] _2]
    set master [[ord::get_db] findMaster $stronger]
    if {$master ne "NULL"} {
      $original swapMaster $master
    }
    incr shared_registers
    continue
  }
  set copy [odb::dbInst_create $block [$original getMaster] "[$original getName]_channel1"]
  foreach iterm [$original getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block "[$net getName]_channel1"]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm [dict get $loads 1] {
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts "Copied [$original getName] for channel 1"
}
puts "$shared_registers registers drive both channels, each at x2 drive"

# CHANNEL ROWS
# The registers' rows start one row clear of the macro, beyond its halo. The
# global placer puts no cells in the rows between the two macros' registers,
# since logic placed there would be wired straight across the macro column.
# The blockage is soft: legalization may use those rows for the pair selects
# and the buffers that repair adds beside the registers. With a hard one,
# legalization moved such cells up to 318 um out of the full channel rows,
# and each repair round lost its gain (run p20).
foreach channel $channels cells $channel_cells pair {0 1} {
  lassign [lindex $channel 2] x0 y0 x1 y1
  lassign $cells lower_cells upper_cells
  set lower_edge [expr {$core_y0 + ceil(($y0 - $core_y0) / $row_height + 1) * $row_height}]
  set upper_edge [expr {$core_y0 + floor(($y1 - $core_y0) / $row_height - 1) * $row_height}]
  set site_x0 [ord::microns_to_dbu $x0]
  set site_x1 [ord::microns_to_dbu $x1]
  set lower_rows [place_in_rows $lower_cells $site_x0 $site_x1 $lower_edge 1 $row_height]
  set upper_rows [place_in_rows $upper_cells $site_x0 $site_x1 $upper_edge -1 $row_height]
  set open_y0 [expr {$lower_edge + $lower_rows * $row_height}]
  set open_y1 [expr {$upper_edge - $upper_rows * $row_height}]
  if {$open_y1 < $open_y0} {
    error "channel $pair is too low for its registers"
  }
  create_blockage -soft -region [list $x0 $open_y0 $x1 $open_y1]
  lappend open_rows [list $x0 $open_y0 $x1]
  puts [format "Channel %d: %d and %d cells in %d and %d rows, open from %.2f to %.2f um" $pair \
    [dict size $lower_cells] [dict size $upper_cells] $lower_rows $upper_rows $open_y0 $open_y1]
}

# PAIR SELECT REGISTERS
# Each macro pair's swap register (rtl/pair_select.sv) selects the 64 read muxes between its two macros' capture
# registers. Left to the placer, the register of pair 0 stood next to its source in the band, 600 um from its
# channel, and its buffered fanout took 3.9 ns, the worst path of run p21 (swap register to the column port's
# output data, -0.345 ns). The register is placed in the first open row of its pair's channel, at the middle, so
# that its fanout and the muxes stay in the channel and its one input crosses to the band with a whole cycle. Its
# pair is found by connection: its muxes read the channel's capture registers.
proc select_channel {register channel_of} {
  set votes [dict create]
  foreach load [[[$register findITerm Q] getNet] getITerms] {
    foreach iterm [[$load getInst] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || $net eq [[$register findITerm Q] getNet]} {
        continue
      }
      foreach source [$net getITerms] {
        set name [[$source getInst] getName]
        if {[$source isOutputSignal] && [dict exists $channel_of $name]} {
          dict incr votes [dict get $channel_of $name]
        }
      }
    }
  }
  if {[dict size $votes] != 1} {
    error "[$register getName]: its muxes read registers of [dict size $votes] channels"
  }
  return [lindex [dict keys $votes] 0]
}

set select_registers 0
foreach inst [$block getInsts] {
  if {![string match *.u_select.* [$inst getName]] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [lindex $open_rows [select_channel $inst $channel_of]] x0 open_y0 x1
  set site [ord::microns_to_dbu 0.48]
  set x [expr {([ord::microns_to_dbu [expr {($x0 + $x1) / 2}]] / $site) * $site}]
  set y [ord::microns_to_dbu $open_y0]
  $inst setOrient [row_orient $block $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  odb::dbBoolProperty_create $inst fix_after_macro_placement 1
  puts [format "Pair select register %s at %.2f %.2f um" [$inst getName] [ord::dbu_to_microns $x] $open_y0]
  incr select_registers
}
if {$select_registers != 2} {
  error "expected two pair select registers, found $select_registers"
}

# PIN LANES
# One row per height group, north to south. The streams in a row share one
# height per bit, so that straight wires join neighbouring partitions in both
# orientations. Two streams on one edge take Metal3 and Metal5.
set lanes {
  head0 {outer_head_in0 Metal3 outer_head_out0 Metal5} {inner_head_out0 Metal3 inner_head_in0 Metal5}
  head1 {outer_head_in1 Metal3}                        {inner_head_out1 Metal3 inner_head_in1 Metal5}
  head2 {outer_head_in2 Metal3}                        {inner_head_out2 Metal3}
  head3 {outer_head_in3 Metal3}                        {}
  out   {outer_out Metal3}                             {inner_out Metal3}
  cmd   {outer_cmd Metal5}                             {inner_cmd Metal5}
  req   {outer_req Metal3}                             {inner_req Metal3 inner_reqft Metal5}
  col   {outer_colft Metal3}                           {inner_col Metal3 inner_colft Metal5}
}
set slot_tracks 2
set gap_tracks 10
set track [expr {int(($core_y1 - 8.0) / $::pin_track)}]
foreach {group west east} $lanes {
  set slots {}
  foreach {stream layer} [concat $west $east] {
    lappend slots [llength [stream_ports $stream]]
  }
  if {[llength [lsort -unique $slots]] != 1} {
    error "lane $group: streams differ in width ($slots)"
  }
  foreach {stream layer} $west {
    place_side_pins [stream_ports $stream] west $layer $track $slot_tracks
  }
  foreach {stream layer} $east {
    place_side_pins [stream_ports $stream] east $layer $track $slot_tracks
  }
  puts [format "Lane %-6s %3d slots from %.2f um" $group [lindex $slots 0] [expr {$track * $::pin_track}]]
  set track [expr {$track - [lindex $slots 0] * $slot_tracks - $gap_tracks}]
}
if {$track * $::pin_track < $band_y0} {
  error "pin lanes reach below the corridor band"
}

# NORTH PINS
# The clock sits at the centre, so that the mirrored placements share it.
set centre [expr {([die_edge west] + [die_edge east]) / 2}]
place_north_pins clk Metal4 $centre 0
place_north_pins {rst_n test_mode scan_en place_east} Metal4 [expr {$centre - 48.0}] 9.6
place_north_pins {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} Metal4 [expr {$centre + 19.2}] 9.6
place_north_pins {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} Metal4 [expr {$centre + 67.2}] 9.6
