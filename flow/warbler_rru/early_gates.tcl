# CLOCK GATES ON THE PARTITIONS' BRANCH
# The tree builder hangs some of the spine's clock gates on the branch that feeds the partitions' clock pins, ahead of
# the delay chain that brings the spine's registers level with the partitions' internal insertion. The registers
# behind such a gate then see the clock far earlier than the rest: in run t6 the two gates of u_landing3 put its 128
# registers at 3.13 ns from the die pin at slow, against a spine mean of 3.74 ns, and the skew over all flops and SRAMs
# was 0.852 ns against 0.8. A delay cell goes ahead of the clock pin of each gate whose registers all arrive more than
# early_by before the mean of the spine's registers at slow. Gates that share a clock net share the cell. Returns the
# number of cells inserted.
proc eco_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The register clock pins below a gate: its clock net and every buffer or inverter stage after it.
proc eco_register_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]

  # A spare gate's output is open
  if {[lindex $nets 0] eq "NULL"} {
    return {}
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc delay_early_gates {delay_cell early_by} {
  set block [ord::get_db_block]

  # The spine's registers: every edge-triggered register that is not inside a partition copy.
  set spine_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(PARTITION)} {
      lappend spine_pins $pin
    }
  }
  set arrivals [lmap pin $spine_pins {get_property $pin arrival_max_rise}]
  set spine_mean [eco_mean $arrivals]
  puts [format "Early gates: %d spine registers at slow, mean %.3f ns" [llength $spine_pins] $spine_mean]

  # Early gates, grouped by the net that clocks them.
  set early_nets [dict create]
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set clock_pins [eco_register_clock_pins $gate]
    if {[llength $clock_pins] == 0} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
    if {$latest < $spine_mean - $early_by} {
      set net [[[$gate findITerm CLK] getNet] getName]
      dict lappend early_nets $net [$gate getName]
      puts [format "Early gates: %s clocks %d registers by %.3f ns at the latest" [$gate getName] \
        [llength $clock_pins] $latest]
    }
  }

  set inserted 0
  dict for {net gates} $early_nets {
    set name clock_eco_delay_[incr inserted]
    # One pin at a time: a list of names quotes the backslash of an escaped bracket once more (g_mask\[2\]).
    set load_pins [lmap gate $gates {get_pins $gate/CLK}]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $load_pins -buffer_name $name -net_name ${name}_net]
    # insert_buffer may append a number to the name. Beside the first gate; legalization then moves it to a free site.
    set cell [$block findInst [get_full_name $buffer]]
    set box [[$block findInst [lindex $gates 0]] getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    puts "Early gates: $delay_cell [$cell getName] on $net ahead of [join $gates {, }]"
  }
  return $inserted
}
