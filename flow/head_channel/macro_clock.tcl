# SRAM CLOCKS
# The tree builder puts the four SRAMs on a tree of their own, which shares only the root with their capture
# registers, and balances the two coarsely. Review R9 accepts that where each SRAM's clock stays within 0.2 ns of its
# capture registers' clocks. Run p21e missed it at slow: the third SRAM's clock came 0.111 to 0.319 ns before its 32
# capture registers' (0.179 ns at fast), the first and second 0.209 and 0.204 ns off. The registers of one SRAM
# spread over up to 0.27 ns among themselves, so the SRAM's clock is aimed at the middle of that spread: buffers go
# ahead of its clock pin, one at a time, while each brings it nearer. An SRAM whose clock comes after the middle is
# left as it is, and so reported. Arrivals are the slow corner's, from placement parasitics; sourced after the tree
# with the SDC read. Returns the number of buffers inserted.
proc macro_clock_input {cell} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 1} {
    error "[get_full_name $cell] has [llength $pins] clock inputs"
  }
  return [lindex $pins 0]
}

proc macro_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# The capture registers' clock pins: the registers that the SRAM's read data reaches.
proc macro_capture_clocks {cell} {
  set registers {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $output -endpoints_only -flat] {
      lappend registers [get_full_name [get_cells -of_objects $end]]
    }
  }
  return [lmap register [lsort -unique $registers] {macro_clock_input [get_cells $register]}]
}

# The worst distance of the SRAM's clock from its registers' clocks, and the middle of theirs.
proc macro_skew {clock_pin capture_pins} {
  set times [lmap pin $capture_pins {macro_arrival $pin}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set macro [macro_arrival $clock_pin]
  return [list [expr {max(abs($macro - $low), abs($high - $macro))}] [expr {($low + $high) / 2}] $macro $low $high]
}

# A buffer ahead of the SRAM's clock pin, at the pin; and its removal, by hand, since remove_buffers with a name that
# matches nothing removes every buffer.
proc macro_clock_insert {inst clock_pin buffer_cell name} {
  set block [ord::get_db_block]
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $clock_pin] -buffer_name $name \
    -net_name ${name}_net]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set pin_box [[$inst findITerm [get_property $clock_pin lib_pin_name]] getBBox]
  $buffer_inst setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer_inst setPlacementStatus PLACED
  estimate_parasitics -placement
  return $buffer_inst
}

proc macro_clock_undo {inst clock_pin buffer_inst} {
  set source [[$buffer_inst findITerm A] getNet]
  set output [[$buffer_inst findITerm X] getNet]
  set macro_iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
  $macro_iterm disconnect
  $macro_iterm connect $source
  odb::dbInst_destroy $buffer_inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

proc centre_macro_clocks {buffer_cells max_buffers} {
  set block [ord::get_db_block]
  set inserted 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set clock_pin [macro_clock_input $cell]
    set captures [macro_capture_clocks $cell]
    if {![llength $captures]} {
      error "[$inst getName]: its read data reaches no register"
    }
    lassign [macro_skew $clock_pin $captures] skew middle macro low high
    puts [format "SRAM clock: %s at %.3f ns, %d capture registers at %.3f to %.3f ns, skew %.3f ns" \
      [$inst getName] $macro [llength $captures] $low $high $skew]
    set added 0
    while {$macro < $middle && $added < $max_buffers} {
      # Each buffer cell is tried in turn, and the one that brings the SRAM nearest the middle is kept, if it gains.
      set name macro_clock_delay_[expr {$inserted + 1}]
      set best ""
      set best_skew $skew
      foreach buffer_cell $buffer_cells {
        set buffer_inst [macro_clock_insert $inst $clock_pin $buffer_cell $name]
        set new_skew [lindex [macro_skew $clock_pin $captures] 0]
        macro_clock_undo $inst $clock_pin $buffer_inst
        if {$new_skew < $best_skew} {
          set best $buffer_cell
          set best_skew $new_skew
        }
      }
      if {$best eq ""} {
        break
      }
      macro_clock_insert $inst $clock_pin $best $name
      lassign [macro_skew $clock_pin $captures] skew middle macro low high
      puts [format "SRAM clock: %s, %s ahead of the clock pin, skew %.3f ns" [$inst getName] $best $skew]
      incr inserted
      incr added
    }
    puts [format "SRAM clock: %s now at %.3f ns after %d buffers, skew %.3f ns" [$inst getName] $macro $added $skew]
  }
  return $inserted
}

# CAPTURE REGISTERS
# The registers of one SRAM sit in one row along its pins, but the tree builder hangs them on several leaves, and
# their arrivals spread over 0.33 to 0.38 ns (run p22, after the tree), so that no SRAM clock comes within 0.2 ns of
# all of them. The earliest are delayed towards the latest: a buffer goes ahead of the capture registers that one leaf
# net clocks before the middle of the spread, one leaf at a time, and is kept only while the spread narrows. Their
# launch paths lose that time and their SRAM read paths gain it; repair after the tree sees both. Returns the number
# of buffers inserted.
proc capture_spread {capture_pins} {
  set times [lmap pin $capture_pins {macro_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc balance_capture_clocks {buffer_cell max_buffers} {
  set block [ord::get_db_block]
  set inserted 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set captures [macro_capture_clocks $cell]
    lassign [capture_spread $captures] low high
    puts [format "Capture clocks: %s, %d registers at %.3f to %.3f ns" [$inst getName] [llength $captures] $low $high]
    set added 0
    set tried {}
    while {$added < $max_buffers} {
      # The leaf net of the earliest register not yet tried, and its registers before the middle.
      set middle [expr {($low + $high) / 2}]
      set early {}
      foreach pin $captures {
        set time [macro_arrival $pin]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {$time < $middle && $net ni $tried} {
          lappend early [list $time $net $pin]
        }
      }
      if {![llength $early]} {
        break
      }
      set net [lindex [lsort -real -index 0 $early] 0 1]
      lappend tried $net
      set pins {}
      foreach item $early {
        if {[lindex $item 1] eq $net} {
          lappend pins [lindex $item 2]
        }
      }
      set name capture_clock_delay_[expr {$inserted + 1}]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name $name -net_name ${name}_net]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      set x 0
      set y 0
      foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
      }
      $buffer_inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
      $buffer_inst setPlacementStatus PLACED
      estimate_parasitics -placement
      lassign [capture_spread $captures] new_low new_high
      if {$new_high - $new_low >= $high - $low} {
        # No gain: the registers go back to their leaf, by hand (remove_buffers with a name that matches nothing
        # removes every buffer).
        set source [[$buffer_inst findITerm A] getNet]
        set output [[$buffer_inst findITerm X] getNet]
        foreach iterm [lsort -unique [$output getITerms]] {
          if {[$iterm getInst] ne $buffer_inst} {
            $iterm disconnect
            $iterm connect $source
          }
        }
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        continue
      }
      set low $new_low
      set high $new_high
      incr inserted
      incr added
    }
    puts [format "Capture clocks: %s now at %.3f to %.3f ns after %d buffers" [$inst getName] $low $high $added]
  }
  return $inserted
}
