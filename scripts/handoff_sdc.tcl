read_db $::env(HANDOFF_ODB)
source [file join [file dirname [info script]] timing_common.tcl]

# CORNERS
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
  read_parasitics $::env(HANDOFF_SPEF_$corner) -corner $corner
}
check_annotation

# MODE
# The project's SDC takes its mode from MODE, and once the tree is built it counts every port budget from the clock
# pin of the register nearest the mean clock arrival, found by a procedure of the sign-off tool. With all three
# corners loaded, that register is the one nearest the mean at each of them. write_sdc keeps the result alone: the
# mode's period and case analysis, the budgets as numbers with that register as -reference_pin, and the clock
# propagated. The file then needs neither the project's SDC nor the tool.
set mode $::env(HANDOFF_MODE)
set ::env(MODE) $mode
set MODE $mode
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)

set means {}
foreach clock [all_clocks] {
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    if {$mean <= 0} {
      error "no mean clock arrival for [get_name $clock] at $corner, so the port budgets would count from the ideal clock"
    }
    lappend means [format "%s %.3f ns" $corner $mean]
  }
}

# RESOLVED FILE
set resolved $::env(HANDOFF_SDC).resolved
write_sdc -no_timestamp $resolved
set stream [open $resolved]
set body [read $stream]
close $stream
file delete $resolved

set references [lsort -unique [lmap {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
  set pin
}]]
if {[llength $references] == 0} {
  error "no port delay of $::env(HANDOFF_SDC_SOURCE) counts from a reference pin"
}

# write_sdc gives values in the session's units and does not name them. set_units states them, and a reader whose
# library has other units warns.
sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
regexp -line {^\s*time 1(\S+)$} $units -> time_unit
regexp -line {^\s*capacitance 1(\S+)$} $units -> capacitance_unit

set stream [open $::env(HANDOFF_SDC) w]
puts $stream "# [[ord::get_db_block] getName] in mode $mode, from $::env(HANDOFF_SDC_SOURCE) on $::env(HANDOFF_ODB)."
puts $stream "# Port delays count from the clock at [join $references {, }], the register nearest the mean"
puts $stream "# clock arrival ([join $means {, }])."
puts $stream "set_units -time $time_unit -capacitance $capacitance_unit"
puts -nonewline $stream $body
close $stream
