source /opt/signoff/sdc.tcl

# PPP_MODE is func, shift or bist for sign-off, and flow for implementation
set mode $::env(PPP_MODE)
if {$mode ni {func shift bist flow}} {
  error "jinjar_ppp.sdc: unknown PPP_MODE $mode"
}

# clk and reg_clk
if {$mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 8.333
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk reg_clk}]
}

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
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
    set pin [lindex [get_pins -hierarchical u_fifo/*/A_BIST_EN] 0]
    while {1} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      if {![string match sg13g2_buf* [get_property $cell ref_name]]} break
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    # The BIST enable register is found from the macros' enable pins, through
    # any buffers, because synthesis may merge it with an equal register. It
    # is held at 1 so that the engine's paths into the BIST ports of
    # both FIFO macros are timed at speed.
    set_case_analysis 1 $driver
  }
  shift {
    # scan shift with test mode
    set_case_analysis 1 [get_ports {test_mode scan_en}]
  }
}

# beamformer streams, west edge
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.75 [get_ports bf*]
set_input_delay {*}$core -min 0.0 [get_ports bf*]

# record port, east edge
set_input_delay {*}$core -max 3.3 [get_ports rec_ready]
set_input_delay {*}$core -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core -max 3.3 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {rec_valid rec_data[*]}]

# register port, north edge
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 20.0 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$register -min 0.0 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$register -max 20.0 [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$register -min 0.0 [get_ports {rp_ack rp_rdata[*]}]

# test ports, south edge
# Chain 44 is the reg_clk domain's, the others are clocked by clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend clk_scan_in [get_ports scan_in[$chain]]
  lappend clk_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$core -max 2.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 2.0 $clk_scan_in
set_input_delay {*}$core -min 0.0 $clk_scan_in
set_output_delay {*}$core -max 2.0 $clk_scan_out
set_output_delay {*}$core -min 0.0 $clk_scan_out
set_input_delay {*}$register -max 2.0 [get_ports scan_in[44]]
set_input_delay {*}$register -min 0.0 [get_ports scan_in[44]]
set_output_delay {*}$register -max 2.0 [get_ports scan_out[44]]
set_output_delay {*}$register -min 0.0 [get_ports scan_out[44]]

# resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$register 0.0 [get_ports reg_rst_n]
# Both resets are asynchronous in assertion and released through a reset
# synchroniser, so they keep a bound of one clk period and no hold check. In
# shift mode the synchronisers are bypassed and the port reaches the reset
# pins directly; the clk period is then the shift period, between whose
# edges the tester changes rst_n, as it does test_mode and scan_en. With the
# functional 8.333 ns the flat timing of the final netlists missed the bound
# by 0.404 ns at the lanes' reset pins in shift mode.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n reg_rst_n}]
# no hold check on the asynchronous resets
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk crossings
# The register handshake passes request and acknowledge levels through
# ppp_sync and holds address and data stable around them, so every crossing
# is bounded to one clk period instead of being timed against the other clock.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks reg_clk]
# bound from reg_clk to clk, as above
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks reg_clk] -to [get_clocks clk]
# test inputs
# In the flow's own mode test_mode and scan_en are free. The tester changes
# them only between shift cycles, so they are bounded by the 40 ns shift
# period into both clocks' registers instead of one functional period. At
# 8.333 ns repair buffered the test_mode paths into the resets and the
# scan_en paths into u_spine2's scan enables, and the routed setup figure
# fell to -1.14 ns (release-9). The sign-off modes hold both by case
# analysis, and the flat timing check reports these paths in this mode.
if {$mode eq "flow"} {
  set_max_delay -ignore_clock_latency 40.0 -from [get_ports {test_mode scan_en}]
}
# the synchronisers take the hold side of both directions
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# hold from reg_clk to clk, as above
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
