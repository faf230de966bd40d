# floorplan
# The outline is derived from the frozen RTL's areas at 52% utilisation
# (specification, section Die outline). It spans whole tracks, 3189 of 0.48 um
# across and 3222 of 0.42 um up, so that the mirrored lanes at the top keep
# their pins on the top's tracks.
set die_width 1530.72
set die_height 1353.24
# Repair after decap placement adds cells, so the share is set above 3%
# (2.97% of the final cell area in lane-signoff-2 at 0.03).
set decap_share 0.034
set spare_share 0.02
set core_margin_x 4.8
set core_margin_y 3.78

# macro placement
set macro_order {u_hist u_acc_a u_acc_b u_acc_c}
set macro_channel 120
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


# scan
set scan_band 30.24
set scan_max_chain 400
set scan_no_chain_end {*meta* *sync*}

# clock tree
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set macro_clock_lead 0.4
set macro_clock_buffer sg13g2_buf_8
set macro_buffer_delay 0.25
set macro_tap_reach 600
set cts_setup_margin 0.2
set hold_margin 0.06

# decap and spares
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set antenna_diode sg13g2_antennanp
set spare_reach 140
set spare_units {{sg13g2_tielo sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_inv_4} {sg13g2_tielo sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_and2_2 sg13g2_buf_4}}

# routing
set min_signal_layer Metal2
set max_signal_layer Metal5
# Metal2 at 0.6 leaves the detailed router room at the cells' pins: at 0.3
# the router placed 3,578 Metal2 shorts in its first pass (lane-route-3), and
# a trial global route at 0.6 overflowed on 113 edges against 506.
set route_adjustments {Metal2 0.6 Metal3 0.15 Metal4 0.1 Metal5 0.1}
# Metal4 is blocked over the macros, whose supply pins and obstructions leave
# only narrow Metal4 gaps (906 Metal4 shorts over u_acc_a and u_acc_b in
# lane-route-4).
set macro_blocked_layers {Metal4}
set route_setup_margin 0.05
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_iterations 64
set antenna_rounds 2
set antenna_ratio_margin 10

# eco after detailed routing
set eco_input 5_2_route.odb
# bist_addr[2] was left shorted to the Metal5 straps over u_acc_b by the
# detailed router (lane-route-7), so it is routed again.
set eco_reroute_nets {{bist_addr\[2\]}}
set eco_dont_use {sg13g2_buf_1}
set eco_setup_margin 0.05
set eco_hold_margin 0.03
set eco_displacement 100
