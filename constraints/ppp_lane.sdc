source /opt/signoff/sdc.tcl

# PPP_MODE is func, shift or bist for sign-off, and flow for implementation
set mode $::env(PPP_MODE)
if {$mode ni {func shift bist flow}} {
  error "ppp_lane.sdc: unknown PPP_MODE $mode"
}

# clk
if {$mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 8.333
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# The timing views of the hardened lane are written without the clock driver,
# because write_timing_model would count it into every arc of the view.
if {[info exists ::env(PPP_ABSTRACT)] && $::env(PPP_ABSTRACT)} {
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# test control
switch $mode {
  func {
    # functional use, scan off
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  bist {
    # memory BIST runs with scan off
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set pin [lindex [get_pins -hierarchical */A_BIST_EN] 0]
    while {1} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      if {![string match sg13g2_buf* [get_property $cell ref_name]]} break
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    # The BIST enable register is found from the macros' enable pins, through
    # any buffers, because synthesis may merge it with an equal register. It
    # is held at 1 so that the engine's paths into the BIST ports of
    # all four macros are timed at speed.
    set_case_analysis 1 $driver
  }
  shift {
    # scan shift with test mode
    set_case_analysis 1 [get_ports {test_mode scan_en}]
  }
}

# lane ports
# Every lane port is registered on both sides of the channel. The outside
# share of each boundary path is 4.0 ns, which leaves the lane 4.08 ns.
set outside [at_mean_arrival clk]
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4.0 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max 4.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
