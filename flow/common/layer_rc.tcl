# LAYER PARASITICS BY CORNER
# Sign-off extracts the slow corner with maximum RC and the fast corner with minimum RC: its SPEFs carry C_UNIT 1.12
# and 0.88 pF, so every wire capacitance counts 12% more at slow and 12% less at fast, while the platform's estimates
# are the same at every corner. The top of run t5 was repaired to +0.17 ns of setup on those estimates and read
# -0.144 ns at sign-off; the flow's timer reads the same -0.144 ns on the same path once it is given sign-off's slow
# SPEF. Each corner here gets the platform's values with the capacitance scaled as sign-off scales it.
set layer_rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set layer_rc_lines [split [read $layer_rc_file] "\n"]
close $layer_rc_file

set layer_rc_scale [dict create slow 1.12 fast 0.88 typ 1.0]
set layer_rc_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]
if {[llength $layer_rc_corners] == 0} {
  error "layer_rc.tcl: CORNERS is not set, so the scale of each corner is unknown"
}

set layer_rc_commands 0
foreach corner $layer_rc_corners {
  if {![dict exists $layer_rc_scale $corner]} {
    error "layer_rc.tcl: no capacitance scale for the corner $corner"
  }
  set scale [dict get $layer_rc_scale $corner]
  foreach line $layer_rc_lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set command {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      lappend command $word
      if {$word eq "-capacitance"} {
        incr i
        lappend command [expr {[lindex $words $i] * $scale}]
      }
    }
    {*}$command -corner $corner
    incr layer_rc_commands
  }
}
if {$layer_rc_commands == 0} {
  error "layer_rc.tcl: no set_layer_rc or set_wire_rc line read from the platform's setRC.tcl"
}
puts "Layer parasitics: $layer_rc_commands commands for corners $layer_rc_corners, capacitance scaled as sign-off scales it"
