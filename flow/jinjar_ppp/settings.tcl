# floorplan
set die_ratio 1.3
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
set hub_half_height 120
set macro_halo 4

# pins
set pin_sides {north {clk rst_n reg_clk reg_rst_n rp_*} west {bf*} east {rec_*} south {test_mode scan_en scan_in* scan_out*}}
set pin_layers {Metal3 Metal5}
set pin_span_west 600
set pin_span_east 300
set pin_min_distance 0.84

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.0
set strap_pitch 50.4
set top_strap_layer TopMetal2
set bar_width 12.0
set bar_spacing 4.0
set bar_offset 3.0
set taps_per_rail 5
set fifo_strap_width 2.0
set fifo_strap_pitch 20.0

# placement
set place_density 0.55
set setup_margin 0.1

# routing
set min_signal_layer Metal2
set max_signal_layer TopMetal1
