# PARTITION ECO EDITS
# Sourced by the ECO round (flow/common/eco.tcl) after the fill is removed and before timing repair, inside the
# incremental global routing session. Both edits do nothing on a database that already meets them, so that every
# round can source this file.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x0 [[$block getCoreArea] xMin]

# Wires of nets whose pins change here are removed, so that the round routes them again.
proc eco_reroute {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# MACRO EAST EDGE
# The rows stopped 1.92 um east of each macro, and sign-off's DRC found 106 NW.b1 violations there: the macro's
# n-well ends on its edge, the cells' n-well reaches 0.24 um beyond their own, and 1.68 um of p-well remained against
# 1.8 (run p10). The rows now stop 2.40 um off the macros (5 sites), and the cells that stood in the cut are moved
# just east of it, for legalization to place.
set clearance [ord::microns_to_dbu 2.40]
set halo_y [ord::microns_to_dbu 3.78]
cut_rows -halo_width_x 2.40 -halo_width_y 3.78
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$macro getBBox]
  set x1 [$box xMax]
  set target [expr {$core_x0 + (($x1 + $clearance - $core_x0 + $site_width - 1) / $site_width) * $site_width}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] >= $target || [$cell xMax] <= $x1 || [$cell yMin] >= $y1 || [$cell yMax] <= $y0} {
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      error "eco_edits.tcl: [$inst getName] ([$inst getPlacementStatus]) stands within the clearance of [$macro getName]"
    }
    $inst setLocation $target [$cell yMin]
    foreach iterm [$inst getITerms] {
      eco_reroute [$iterm getNet]
    }
    incr moved
  }
}
puts "ECO: $moved cells moved out of the macros' east clearance"

# CLOCK FANOUT
# See flow/common/clock_fanout.tcl. The flow splits such nets after the tree since run p15; the round repeats it on
# a database from before.
source flow/common/clock_fanout.tcl
puts "ECO: [split_clock_fanout 8] clock nets split"
global_connect
