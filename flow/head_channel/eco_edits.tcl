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
# The kit's fanout limit of 8 holds on clock nets too, and the tree builder left the root of one gated clock driving
# 16 buffers (run p10). The driver is copied, so that each copy takes the nearest loads and no load gains a stage.
set max_fanout 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] <= $max_fanout} {
    continue
  }
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "eco_edits.tcl: clock net [$net getName] has [llength $loads] loads behind [[$driver getMaster] getName]"
  }
  set source [[$driver findITerm A] getNet]
  set copies [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  if {[llength [$source getITerms]] - 1 + $copies - 1 > $max_fanout} {
    error "eco_edits.tcl: the driver of clock net [$net getName] cannot be copied within the fanout limit"
  }
  set loads [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[[$iterm getBBox] ll]}]]
  set group_size [expr {([llength $loads] + $copies - 1) / $copies}]
  eco_reroute $net
  eco_reroute $source
  for {set group 1} {$group < $copies} {incr group} {
    set members [lrange $loads [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_copy_$group"]
    set branch [odb::dbNet_create $block "[$net getName]_copy_$group"]
    $branch setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$copy findITerm A] connect $source
    [$copy findITerm X] connect $branch
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  puts "ECO: clock net [$net getName]: [llength $loads] loads shared among $copies copies of [$driver getName]"
}
global_connect
