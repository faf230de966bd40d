set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 5_0_decap_spares.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# global route
# The tree's non-default rules are taken off, because with them the router
# loops on congestion, dropping the rule from one clock net at a time.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A few nets from the north channel to logic in the south channel find no
# path around the macro column, so the router may leave them congested. They
# are reported and left to the detailed router.
global_route -congestion_report_file $build/reports/congestion.rpt -verbose -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt

# antennas
# Antennas are repaired after detailed routing only. Here the diodes' reroute
# ran for over ten minutes without an end on the congested nets.
check_antennas -report_file $build/reports/grt_antennas.log
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
write_guides $build/route.guide
save_stage 5_1_grt.odb
