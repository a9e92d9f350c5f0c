# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets too, and the tree builder left the root of one gated clock driving
# 16 buffers (run p10). The driver is copied, so that each copy takes the nearest loads and no load gains a stage.
# Sourced after the clock tree (flow/head_channel/clock.tcl) and by each ECO round (eco_edits.tcl); on a database
# that meets the limit it does nothing. Wires of changed nets are removed through eco_reroute, which the caller
# defines (a no-op before routing).
proc split_clock_fanout {max_fanout} {
  set block [ord::get_db_block]
  set split 0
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
      error "split_clock_fanout: clock net [$net getName] has [llength $loads] loads behind [[$driver getMaster] getName]"
    }
    set source [[$driver findITerm A] getNet]
    set copies [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    if {[llength [$source getITerms]] - 1 + $copies - 1 > $max_fanout} {
      error "split_clock_fanout: the driver of clock net [$net getName] cannot be copied within the fanout limit"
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
    puts "Clock net [$net getName]: [llength $loads] loads shared among $copies copies of [$driver getName]"
    incr split
  }
  return $split
}
