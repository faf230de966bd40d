set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 5_1_grt.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/maze.log \
  -droute_end_iter $droute_iterations -drc_report_iter_step 5 -verbose 1

# antennas
# A repair round inserts diodes and reroutes their nets, so rounds are counted.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/maze.log \
    -droute_end_iter $droute_iterations -verbose 1
}
check_antennas -report_file $build/reports/drt_antennas.log
connect_supplies
save_stage 5_2_route.odb
