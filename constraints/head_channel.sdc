# MODE
# Sign-off gives MODE (func or shift). The flow leaves it unset and gets functional timing with scan_en free, so that
# repair also sees the scan paths.
if {![info exists MODE]} {
  set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "flow"}]
}
if {$MODE ni {func shift flow}} {
  error "head_channel.sdc: unknown MODE '$MODE'"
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

# PORT BUDGETS
# Every stream port faces a registered station of a neighbour, the spine or a die pin. The delays count from the mean
# clock arrival of the partition's registers and are valid in all four placements (doc/budgets.rst).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The outer end of the output stream meets the die pins' out_* budget in P3 through the top's port buffer and the
# edge band: 4.2 + 0.05 + 0.21 + 0.3 = 4.76 ns for the outputs and 4.69 ns for out_ready, so it takes 4.8 ns.
set boundary_delay 4.25
set outer_output_delay 4.8
if {$MODE eq "shift"} {
  set boundary_delay 20.1
  set outer_output_delay 20.1
}

proc port_budget {pattern max_delay input_min output_min} {
  global outside
  set inputs [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $max_delay $inputs
    set_input_delay {*}$outside -min $input_min $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $max_delay $outputs
    set_output_delay {*}$outside -min $output_min $outputs
  }
}

# HEAD LANES
port_budget outer_head_in*   $boundary_delay -0.3 -0.3
port_budget inner_head_out*  $boundary_delay -0.2 -0.05
port_budget inner_head_in*   $boundary_delay -0.2 -0.05
port_budget outer_head_out*  $boundary_delay -0.2 -0.05

# REQUESTS
port_budget inner_req_*      $boundary_delay -0.2 -0.05
port_budget inner_reqft_*    $boundary_delay -0.2 -0.05
port_budget outer_req_*      $boundary_delay -0.2 -0.05

# COLUMNS
port_budget inner_col_*      $boundary_delay -0.2 -0.05
port_budget inner_colft_*    $boundary_delay -0.2 -0.05
port_budget outer_colft_*    $boundary_delay -0.2 -0.05

# OUTPUT STREAM
port_budget inner_out_*      $boundary_delay -0.2 -0.05
port_budget outer_out_*      $outer_output_delay -0.3 -0.3

# COMMAND STREAM
port_budget outer_cmd_*      $boundary_delay -0.3 -0.3
port_budget inner_cmd_*      $boundary_delay -0.2 -0.05

# RESET
port_budget rst_n            $boundary_delay -0.3 -0.3

# TEST
port_budget scan_*           $boundary_delay -0.3 -0.3
port_budget test_mode        $boundary_delay -0.3 -0.3

# PLACEMENT STRAP
# place_east is tied at the top and enters one register, so it takes the ordinary boundary budget and no exception.
port_budget place_east       $boundary_delay -0.2 -0.05
