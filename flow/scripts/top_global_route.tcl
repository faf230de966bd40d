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
# tie cells next to their loads
# The floorplan stage gives every tie pin a cell of its own, and global
# placement left some of them up to 1,000 um from the flop whose reset pin
# they hold, with their nets along the west channel (20 of the 171 nets that
# crossed it in a rebuild whose channel came out a few tracks short). Each
# tie cell with one load farther than tie_reach is moved onto its load and
# legalised there.
set moved_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        lappend loads [$load getInst]
      }
    }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {[[$load getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  lassign [$load getLocation] load_x load_y
  if {abs($x - $load_x) + abs($y - $load_y) <= round($tie_reach * 1000)} continue
  $inst setLocation $load_x $load_y
  incr moved_ties
}
puts "tie cells moved onto their loads: $moved_ties"
if {$moved_ties > 0} {
  detailed_placement -max_displacement $repair_displacement
  check_placement -verbose
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
metal1_channels
set_propagated_clock [all_clocks]

# repair
# Design rules and setup are repaired on placement estimates before the
# global route. On global-route parasitics the resizer legalises each change
# itself, within 500 sites and 100 rows, and stopped there on 15 input-stage
# wire buffers over lane 0 (DPL-0036); and legalising after repair on
# placement estimates inside an incremental global route crashed the router
# (signal 11 in addDirtyNet). Repair buffers can land over a lane, up to
# 750 um from the nearest row, so they are moved to the nearest row before
# legalisation. Nets that detour round the lanes are repaired again on
# extracted parasitics after detailed routing.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
snap_to_rows
detailed_placement -max_displacement $repair_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
# Hold is repaired after detailed routing, on extracted parasitics. Here
# repair_timing -hold ran for over 25 minutes without finishing a pass
# (lane-route-5, top-grt-6).
snap_to_rows
detailed_placement -max_displacement $repair_displacement
check_placement -verbose
global_route -congestion_report_file $build/reports/top_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
# The lane's pins are given their gate and wire areas first (see
# lane_antenna_model.tcl), so that this repair sees the gates behind them.
source $root/flow/scripts/lane_antenna_model.tcl
annotate_lane_pins $build/lane_pin_antennas.tcl
repair_antennas -iterations 5 -ratio_margin $top_antenna_ratio_margin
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
