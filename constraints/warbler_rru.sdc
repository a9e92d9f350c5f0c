# MODE
# Sign-off gives MODE (func or shift). The flow leaves it unset and gets functional timing with scan_en free, so that
# repair also sees the scan paths.
if {![info exists MODE]} {
  set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "flow"}]
}
if {$MODE ni {func shift flow}} {
  error "warbler_rru.sdc: unknown MODE '$MODE'"
}

# CLOCK
set clk_period 8.333
if {$MODE eq "shift"} {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
if {$MODE eq "shift"} {
  # Scan shift holds both test pins high.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$MODE eq "func"} {
  # Functional operation holds both test pins low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # The flow keeps the functional reset path and leaves scan_en free.
  set_case_analysis 0 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(TIMING_MODEL)]} {
  # A session that writes a timing model sets TIMING_MODEL and leaves the clock port undriven, because
  # write_timing_model would add the driver's delay to every arc of the view.
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {out_data* out_valid out_last out_fail}]

# PORT BUDGETS
# In scan shift every port takes a quarter of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_delay [expr {0.25 * $clk_period}]

# HEAD STREAMS
set head_delay [expr {$MODE eq "shift" ? $test_delay : 3.3}]
set head_inputs [get_ports {head*_data* head*_valid head*_last}]
set_input_delay {*}$outside -max $head_delay $head_inputs
set_input_delay {*}$outside -min 0.0 $head_inputs
set_output_delay {*}$outside -max $head_delay [get_ports head*_ready]
set_output_delay {*}$outside -min 0.0 [get_ports head*_ready]

# COMMAND STREAM
set command_delay [expr {$MODE eq "shift" ? $test_delay : 3.7}]
set_input_delay {*}$outside -max $command_delay [get_ports {cmd_data* cmd_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_data* cmd_valid}]
set_output_delay {*}$outside -max $command_delay [get_ports cmd_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_ready]

# OUTPUT STREAM
set output_delay [expr {$MODE eq "shift" ? $test_delay : 4.2}]
set_output_delay {*}$outside -max $output_delay [get_ports {out_data* out_valid out_last out_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_data* out_valid out_last out_fail}]
set_input_delay {*}$outside -max $output_delay [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# TEST
set_input_delay {*}$outside -max $test_delay [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $test_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
set reset_delay [expr {$MODE eq "shift" ? $test_delay : 0.0}]
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
if {$MODE ne "shift"} {
  # rst_n is asynchronous and reaches only the synchronizer's clear pins while test_mode is low. Its release is
  # retimed there, so the path keeps a one-cycle bound for assertion and no hold check.
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
  # No hold check on the asynchronous reset, for the reason above.
  set_false_path -hold -from [get_ports rst_n]
}
