set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $::env(STDCELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design ppp_lane

# clk, ideal
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_timing_derate -late 1.05

# lane ports, with the boundary share of the lane constraints
set lane_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $lane_inputs
set_load 0.020 [all_outputs]
set_input_delay -clock clk -max 4.0 $lane_inputs
set_output_delay -clock clk -max 4.0 [all_outputs]

# buffer trees for the fanout limit of the flow, no wires yet
set_max_fanout 8 [current_design]
repair_design

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $::env(ENDPOINTS)
report_checks -path_delay max -fields {fanout} -digits 2
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
puts "violating_endpoints [sta::endpoint_violation_count max]"
report_design_area
