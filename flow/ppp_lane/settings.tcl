# floorplan
set utilisation 0.52
# Buffers for the fanout limit of 8 and the repairs at placement add to the
# synthesised cell area, by 5% on the current netlist.
set placement_growth 0.05
set decap_share 0.03
set spare_share 0.02
set core_margin_x 4.8
set core_margin_y 3.78
set die_ratio 1.3
set die_spine_and_margins_x 610
set die_channels_and_margins_y 120

# macro placement
set macro_order {u_hist u_acc_a u_acc_b u_acc_c}
set macro_channel 60
set macro_back_gap 10
set macro_halo 4
set macro_orientations {R0 MX R0 MX}

# pins
set pin_side east
set pin_span 360
set pin_layers {Metal3 Metal5}
set pin_min_distance 0.84

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.0
set strap_pitch 50.4
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# placement
set place_density 0.62
set setup_margin 0.1

# routing
set min_signal_layer Metal2
set max_signal_layer Metal5
