source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
set ::clock_tree_built 1
load_stage 5_1_grt.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
read_guides $build/route.guide

detailed_route -output_drc $build/reports/top_route_drc.rpt -output_maze $build/top_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# antennas
# Each repair round inserts diodes and reroutes their nets, so it is bounded.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/reports/top_route_drc.rpt -output_maze $build/top_maze.log \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/top_drt_antennas.log
connect_supplies
save_stage 5_2_route.odb
