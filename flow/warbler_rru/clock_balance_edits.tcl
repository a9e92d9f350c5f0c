# CLOCK BALANCE ON EXTRACTED WIRES
# The clock hook balances the spine's gates and the partitions' clock pins with placement estimates, which put the
# tree 0.3 to 0.4 ns later than sign-off's extraction and in another order. In run t10 sign-off read the registers of
# u_codeword_pipeline.u_landing3's main gate at 3.345 ns from the die pin at slow, 0.53 ns before the spine's mean,
# and u_channel0's pin 0.28 ns before u_channel1's, which together gave 0.796 ns of skew against 0.8. On the routed
# top with sign-off's parasitics, each gate whose registers arrive 0.4 ns or more before the spine's mean gets the
# delay cell of early_gates.tcl, and each partition's pin delay cell becomes the one that leaves the least spread over
# all registers at both corners, as long as setup keeps 0.1 ns of slack.
source flow/warbler_rru/early_gates.tcl
delay_early_gates sg13g2_dlygate4sd1_1 0.4

# The view's internal insertion range (min and max clock tree path, mean of rise and fall) at one corner.
proc eco_view_range {corner} {
  set lib_file [lsearch -inline $::env(ECO_LIBS_[string toupper $corner]) *$::env(PARTITION)_*.lib]
  set stream [open $lib_file r]
  set text [read $stream]
  close $stream
  set range {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\);"
    append pattern "\\s*.\\s*cell_fall\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> rise fall]} {
      error "no ${side}_clock_tree_path in $lib_file"
    }
    lappend range [expr {($rise + $fall) / 2}]
  }
  return $range
}

# Spread over the spine's registers and every partition's internal range, the larger of slow and fast.
proc eco_die_spread {} {
  set spread 0.0
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    lassign [eco_view_range $corner] internal_min internal_max
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(PARTITION)} {
        lappend arrivals [get_property $pin $property]
      }
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    foreach inst [get_cells -filter "ref_name == $::env(PARTITION)"] {
      set arrival [get_property [get_pins [get_full_name $inst]/clk] $property]
      set first [expr {min($first, $arrival + $internal_min)}]
      set last [expr {max($last, $arrival + $internal_max)}]
    }
    set spread [expr {max($spread, $last - $first)}]
  }
  return $spread
}

# The delay cell that the clock hook put ahead of each partition pin's driver.
proc eco_pin_delay_cell {partition} {
  set block [ord::get_db_block]
  set net [[$block findITerm [get_full_name $partition]/clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input_net [[$driver findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match *_clock_delay* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set balance_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set balance_setup_floor 0.1
puts [format "Clock balance: spread %.3f ns before the partition pins" [eco_die_spread]]
foreach partition [get_cells -filter "ref_name == $::env(PARTITION)"] {
  set delay [eco_pin_delay_cell $partition]
  if {$delay eq "NULL"} {
    puts "Clock balance: [get_full_name $partition] has no delay cell ahead of its pin driver and is left as built"
    continue
  }
  set original [[$delay getMaster] getName]
  set best [list $original [eco_die_spread]]
  set setup_floor [expr {min($balance_setup_floor, [sta::worst_slack_cmd max])}]
  foreach cell $balance_cells {
    if {$cell eq $original} {
      continue
    }
    replace_cell [get_cells [$delay getName]] $cell
    set spread [eco_die_spread]
    if {$spread < [lindex $best 1] - 0.005 && [sta::worst_slack_cmd max] >= $setup_floor} {
      set best [list $cell $spread]
    }
  }
  replace_cell [get_cells [$delay getName]] [lindex $best 0]
  puts [format "Clock balance: %s pin delay cell %s (was %s), spread %.3f ns" [get_full_name $partition] \
    [lindex $best 0] $original [lindex $best 1]]
}
