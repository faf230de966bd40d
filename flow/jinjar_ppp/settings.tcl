# floorplan
# The die is derived from the lane's outline (specification, section Die
# outline), 1.3 times as wide as tall.
set die_width 3674.42
set die_height 2826.48
set margin_west 60
set margin_east 50
set margin_north_south 40
set lane_channel 40
set core_margin_x 4.8
# The TopMetal1 collector bars lie in the north and south margins, outside
# the rows.
set core_margin_y 37.8
set decap_share 0.03
set spare_share 0.02

# macro placement
set lane_orientations {u_lane0 R0 u_lane1 MX u_lane2 MY u_lane3 R180}
set fifo_north u_fifo/u_fifo_lo
set fifo_south u_fifo/u_fifo_hi
set fifo_orientation R270
set fifo_gap 8
# The east lanes' ports lie up to 390 um from the die centre on their spine
# edge. The FIFO macros stand clear of them, with 60 um for the pins to
# escape, because a macro back 8 um from a port region walls the pins in.
set hub_half_height 450
set macro_halo 4

# pins
set pin_sides {north {clk rst_n reg_clk reg_rst_n rp_*} west {bf*} east {rec_*} south {test_mode scan_en scan_in* scan_out*}}
set pin_layers {Metal3 Metal5}
set pin_span_west 600
set pin_span_east 300
set pin_min_distance 0.84

# input stage region
# The input stage stands in the west margin, in a region of this height
# centred on the die's centre line, which holds the 600 um of west pins.
# Its 916 cells take 22,900 um2 after scan replacement, and took 25,300 um2
# after placement repair in top-signoff-4, which fills about half of the
# 51 x 1000 um region.
set input_region_cells u_input_stage/*
set input_region_ports bf*
set input_region_height 1000
set input_region_fanout 16
set input_region_fill 0.65

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.0
set strap_pitch 50.4
set top_strap_layer TopMetal2
# TopMetal2 straps are 6 um wide where the other rail leaves 5 um of space
# (TM2.bR), the bars 14.5 um, and each tap pin runs 20 um in from the edge.
# With 3 um straps, 12 um bars and 3 um taps the static drop on VDD was
# 2.22% (top-signoff-1b); widening the straps and taps alone on the routed
# layout gave 0.53% (top-signoff-2), and with 16 um bars as well 0.50%
# (top-snap-1). The bars end 3 um short of the spine's TopMetal1 straps,
# which begin at y = 37.17 um: 16 um bars ended at 37 um and broke TM1.b
# there (24 markers in top-snap-1).
set top_strap_width 6.0
set top_strap_space 5.0
set bar_width 14.5
set bar_spacing 3.0
set bar_offset 2.0
set taps_per_rail 5
set tap_length 20.0
set fifo_strap_width 2.0
set fifo_strap_pitch 20.0

# placement
set place_density 0.55
set setup_margin 0.1

# scan
# Chains 32 to 43 take the clk flops and chain 44 the reg_clk flops. The
# top's clk domain has 4,585 flops after scan replacement (top-scan), which
# needs 12 chains of at most 400.
set scan_clk_chains {32 33 34 35 36 37 38 39 40 41 42 43}
set scan_reg_chain 44
set scan_band 30.24
set scan_max_chain 400
set scan_no_chain_end {*/meta$_*}

# clock tree
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set macro_clock_lead 0.4
set macro_clock_buffer sg13g2_buf_8
# buffer at each lane clock pin
set lane_clock_buffer sg13g2_buf_16
set macro_buffer_delay 0.25
set macro_tap_reach 600
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_delay_buffer sg13g2_buf_16
set clock_delay_step 0.13
set clock_late_limit 0.2
set clock_retap_reach 500
set clock_max_wire 300
set cts_setup_margin 0.1
# first guess of the input stage branch's delay from its tap buffer's input
# to its flops, corrected by measurement (top_cts.tcl)
set input_branch_delay 1.3
set hold_margin 0.06

# decap and spares
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set spare_reach 140
set spare_units {{sg13g2_tielo sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_inv_4} {sg13g2_tielo sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_and2_2 sg13g2_buf_4}}
set antenna_diode sg13g2_antennanp

# routing
# Metal1 carries signals in the channels between the lanes only (global
# route region adjustments, metal1_channels in top_load.tcl).
set min_signal_layer Metal1
set max_signal_layer TopMetal1
# Metal5 keeps all its tracks: the west channel carries 171 nets on Metal3
# and Metal5 over its 40 um, and with 10% of Metal5 held back it came out a
# few tracks short, while Metal5 was 8.6% used over the whole die.
set route_adjustments {Metal1 0.2 Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.0 TopMetal1 0.1}
set tie_reach 50
set route_setup_margin 0.05
set repair_displacement 1000
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_rounds 3
# Antenna ratio margin of the repair at global route, in percent. With 10,
# the detailed route of top-drt-3 still left 98 antenna nets, and its three
# repair rounds took 100 of its 147 minutes.
set top_antenna_ratio_margin 30

# eco after detailed routing
set eco_input 5_4_eco_fifo_clock.odb
set eco_reroute_nets {}
set droute_iterations 64
set eco_dont_use {}
# Nets still over a slew or capacitance limit on routed parasitics after
# repair_design get a buffer of this cell next to their driver.
set eco_limit_buffer sg13g2_buf_8
set eco_setup_margin 0.05
set eco_hold_margin 0.03
set eco_displacement $repair_displacement
