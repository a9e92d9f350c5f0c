# REPAIR AFTER THE TREE
# The SDC counts port budgets from the mean clock arrival, which exists only once the tree is built, so it is read
# again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets too. Where the H-tree's segments are shorter than the buffer
# distance, the tree builder leaves a buffer driving up to 16 loads. Its loads are then split by position behind
# copies of that buffer, so that every load of the net gains the same stage.
set block [ord::get_db_block]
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
  if {$driver eq "NULL" || [llength $loads] <= $max_fanout || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set group_count [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  if {$group_count > $max_fanout} {
    error "clock net [$net getName] has [llength $loads] loads, too many to split in one stage"
  }
  set loads [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[[$iterm getBBox] ll]}]]
  set group_size [expr {([llength $loads] + $group_count - 1) / $group_count}]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $loads [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$group"]
    set branch [odb::dbNet_create $block "[$net getName]_split_$group"]
    $branch setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "Clock net [$net getName]: [llength $loads] loads split behind $group_count buffers"
}
global_connect
estimate_parasitics -placement

# PARTITION BALANCE
# The tree builder puts the partitions' clock pins on a tree of their own and delays the spine's registers until
# they match each pin's arrival plus the partition's internal insertion delay, the mean of the rising and falling
# max_clock_tree_path of its view. The report gives the late arrivals at the slow corner and the early ones at the
# fast corner: the spine's registers, each partition pin, and that pin plus the view's internal range.
proc view_tree_path {corner} {
  set lib_file [lsearch -inline $::env(ADDITIONAL_[string toupper $corner]_LIBS) *$::env(PARTITION)_*.lib]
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

proc spine_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(PARTITION)} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_partition_balance {} {
  set spine_pins [spine_clock_pins]
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    lassign [view_tree_path $corner] internal_min internal_max
    set arrivals [lmap pin $spine_pins {get_property $pin $property}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "Clock at %s (%s): %d spine registers %.3f to %.3f ns, mean %.3f ns" $corner $property \
      [llength $arrivals] $earliest $latest [arrival_mean $arrivals]]
    puts [format "  partition internal insertion %.3f to %.3f ns from its view" $internal_min $internal_max]
    foreach inst [get_cells -filter "ref_name == $::env(PARTITION)"] {
      set pin [get_pins [get_full_name $inst]/clk]
      set arrival [get_property $pin $property]
      set first [expr {$arrival + $internal_min}]
      set last [expr {$arrival + $internal_max}]
      puts [format "  %s/clk %.3f ns (slew %.3f ns), its registers %.3f to %.3f ns" [get_full_name $inst] $arrival \
        [get_property $pin slew_max_rise] $first $last]
      set earliest [expr {min($earliest, $first)}]
      set latest [expr {max($latest, $last)}]
    }
    puts [format "  all registers %.3f to %.3f ns, skew %.3f ns" $earliest $latest [expr {$latest - $earliest}]]
  }
}
report_partition_balance

# PARTITION CLOCK PINS
# The tree's leaf reaches each partition pin over a long wire with a slow edge, and it aims at the view's latest
# internal register rather than the middle of the range. A buffer beside each pin sharpens the edge, and a delay
# cell may go ahead of it. Each candidate is timed in place, and the one that leaves the least spread between the
# spine's registers and the partition's internal range at both corners is kept.
proc partition_spread {pin ranges} {
  set spread 0.0
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    lassign [dict get $ranges $corner] earliest latest internal_min internal_max
    set arrival [get_property $pin $property]
    set first [expr {min($earliest, $arrival + $internal_min)}]
    set last [expr {max($latest, $arrival + $internal_max)}]
    set spread [expr {max($spread, $last - $first)}]
  }
  return $spread
}

set pin_driver sg13g2_buf_8
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ranges {}
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set arrivals [lmap pin [spine_clock_pins] {get_property $pin $property}]
  dict set ranges $corner [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    {*}[view_tree_path $corner]]
}
foreach inst [get_cells -filter "ref_name == $::env(PARTITION)"] {
  set name [get_full_name $inst]
  set pin [get_pins $name/clk]
  set box [[$block findITerm $name/clk] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]]]
  set driver [get_full_name [insert_buffer -buffer_cell $pin_driver -load_pins $pin -buffer_name ${name}_clock_driver \
    -net_name ${name}_clock -location $location]]
  estimate_parasitics -placement
  set before [get_property $pin arrival_max_rise]
  set best [list none [partition_spread $pin $ranges]]

  set delay [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $driver/A] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed -location $location]]
  foreach cell $delay_cells {
    replace_cell [get_cells $delay] $cell
    estimate_parasitics -placement
    set spread [partition_spread $pin $ranges]
    if {$spread < [lindex $best 1] - 0.005} {
      set best [list $cell $spread]
    }
  }

  # No cell helps: the driver takes the tree's net back and the delay cell goes.
  if {[lindex $best 0] eq "none"} {
    set delay_inst [$block findInst $delay]
    set tree_net [[$delay_inst findITerm A] getNet]
    set delayed_net [[$delay_inst findITerm X] getNet]
    odb::dbInst_destroy $delay_inst
    set driver_input [[$block findInst $driver] findITerm A]
    $driver_input disconnect
    $driver_input connect $tree_net
    odb::dbNet_destroy $delayed_net
  } else {
    replace_cell [get_cells $delay] [lindex $best 0]
  }
  estimate_parasitics -placement
  puts [format "%s/clk: delay cell %s adds %.3f ns, spread %.3f ns" $name [lindex $best 0] \
    [expr {[get_property $pin arrival_max_rise] - $before}] [lindex $best 1]]
}
report_partition_balance

# EARLY CLOCK GATES
# Until run t7 these delay cells went in by a clock ECO on the routed top. They go in here, ahead of repair.
source flow/warbler_rru/early_gates.tcl
if {[delay_early_gates sg13g2_dlygate4sd1_1 0.4] > 0} {
  detailed_placement
  estimate_parasitics -placement
  report_partition_balance
}

# RESET REMOVAL IN SHIFT
source flow/warbler_rru/reset_removal.tcl

repair_timing_helper
detailed_placement

# SLACK AFTER REPAIR
# The stage's own report is taken before this hook, so the figures after repair are printed here.
report_worst_slack -max
report_worst_slack -min
report_tns
