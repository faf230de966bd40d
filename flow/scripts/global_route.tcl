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

# macro blockages
# Routing obstructions over each macro keep signal wires out of
# the gaps between the macros' own Metal4 shapes; nets from one channel to
# the other go round the column's east end instead.
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach name $macro_blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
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
# Hold is repaired after detailed routing, on extracted parasitics. Here
# repair_timing -hold ran for over 25 minutes without finishing a pass
# (lane-route-5, top-grt-6).
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt

# antennas
# Diodes are put in once here, with margin, and again after detailed routing
# for the nets that the detailed router lengthened.
repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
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
