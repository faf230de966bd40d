source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
set ::clock_tree_built 1

# The database is read afresh after decap and spares. In the session that
# had made them by odb, repair_design stopped with EST-0104 (inconsistent
# parasitics state).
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
global_route -congestion_report_file $build/reports/top_congestion.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair
# Repair buffers can land over a lane, up to 750 um from the nearest row, so
# legalisation may move them that far.
repair_design
global_route -start_incremental
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -congestion_report_file $build/reports/top_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
# Hold is repaired after detailed routing, on extracted parasitics. Here
# repair_timing -hold ran for over 25 minutes without finishing a pass
# (lane-route-5, top-grt-6).
global_route -start_incremental
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -congestion_report_file $build/reports/top_congestion_repair_timing.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build/reports/top_grt_antennas.log
connect_supplies

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 > $build/reports/5_1_grt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $build/reports/5_1_grt_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
write_guides $build/route.guide
save_stage 5_1_grt.odb
