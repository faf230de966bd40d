source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
set ::clock_tree_built 1
set antenna_input [expr {[info exists ::env(PPP_ANTENNA_INPUT)] ? $::env(PPP_ANTENNA_INPUT) : "5_5_eco2.odb"}]
load_stage $antenna_input
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# lane pin gates (see lane_antenna_model.tcl); the global route stage gave
# them to the database's lane master already.
source $root/flow/scripts/lane_antenna_model.tcl
annotate_lane_pins $build/lane_pin_antennas.tcl
set violations [check_antennas -report_file $build/reports/lane_antennas_before.log]
puts "lane pin antennas: $violations nets over the ratio before repair"

# repair
# The diodes' incremental global route marks guides as congested where the
# lane's global route overflows, and the detailed router then refuses them
# (DRT-0352), so the marks are taken off first.
proc clear_congestion_marks {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    if {![llength [lsearch -all -inline [lmap guide $guides {$guide isCongested}] 1]]} continue
    set entries [lmap guide $guides {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm]
    }]
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    foreach entry $entries {
      lassign $entry layer via box term
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0]
      $guide setIsConnectedToTerm $term
    }
    incr cleared
  }
  puts "lane pin antennas: congestion marks taken off the guides of $cleared nets"
}

# A round can leave a net whose new diode the router joins above the long
# wire again. On the layout of top-signoff-5 the third round ended the last.
set lane_antenna_rounds 5
for {set round 0} {$round < $lane_antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $top_antenna_ratio_margin
  clear_congestion_marks
  detailed_route -output_drc $build/reports/antenna_drc.rpt -verbose 1 -droute_end_iter $droute_iterations
}
set violations [check_antennas -report_file $build/reports/lane_antennas_after.log]
puts "lane pin antennas: $violations nets over the ratio after $round rounds"
if {$violations > 0} {
  write_db $build/5_6_antenna_unrepaired.odb
  error "lane pin antennas: $violations nets left over the ratio"
}
connect_supplies
save_stage 5_6_antenna.odb
