# NET CHOICE
# Nets of the spine whose driver and loads are all standard cells, with five to nine pins, widest first.
proc probe_nets {block pin_counts} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] ni $pin_counts} {
      continue
    }
    set xs {}
    set ys {}
    set drivers 0
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
        set drivers -1
        break
      }
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set drivers -1
        break
      }
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {$drivers != 1} {
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend nets [list $net $spread]
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $nets] {lindex $entry 0}]
}

proc probe_place {inst iterm} {
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set db [ord::get_db]

# WEAK BUFFER ON A WIDE NET
set probe_net [lindex [probe_nets $block {5 6 7 8 9}] 0]
foreach iterm [$probe_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
set loads [get_pins -of_objects [get_nets [$probe_net getName]] -filter "direction == input"]
set cell [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads -buffer_name probe_buffer -net_name probe_net]
set probe_buffer [$block findInst [get_full_name $cell]]
probe_place $probe_buffer $driver
puts "Probe: [$probe_buffer getName] drives the [llength $loads] loads of [$probe_net getName]"

# NEW LOADS ON A FULL NET
set full_net [lindex [probe_nets $block {9}] 0]
foreach iterm [$full_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
foreach index {1 2} {
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] probe_load_$index]
  [$inst findITerm A] connect $full_net
  probe_place $inst $driver
}
puts "Probe: two loads added to [$full_net getName]"
