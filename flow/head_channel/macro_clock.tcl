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

proc centre_macro_clocks {buffer_cell max_buffers} {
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
      set name macro_clock_delay_[expr {$inserted + 1}]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $clock_pin] -buffer_name $name \
        -net_name ${name}_net]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      set pin_box [[$inst findITerm [get_property $clock_pin lib_pin_name]] getBBox]
      $buffer_inst setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer_inst setPlacementStatus PLACED
      estimate_parasitics -placement
      lassign [macro_skew $clock_pin $captures] new_skew middle macro low high
      if {$new_skew >= $skew} {
        # The last buffer overshot the middle by more than it gained: it comes out again, by hand, since
        # remove_buffers with a name that matches nothing removes every buffer.
        set source [[$buffer_inst findITerm A] getNet]
        set output [[$buffer_inst findITerm X] getNet]
        set macro_iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
        $macro_iterm disconnect
        $macro_iterm connect $source
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        lassign [macro_skew $clock_pin $captures] skew middle macro low high
        break
      }
      set skew $new_skew
      incr inserted
      incr added
    }
    puts [format "SRAM clock: %s now at %.3f ns after %d buffers, skew %.3f ns" [$inst getName] $macro $added $skew]
  }
  return $inserted
}
