source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set corner [lindex $corners 0]

# The early views come from the placed lane with ideal clocks and estimated
# wires, the hand-off views from the routed lane with its tree and extraction.
if {[info exists ::env(PPP_VIEW_SOURCE)]} {
  set ::clock_tree_built 1
  load_stage $::env(PPP_VIEW_SOURCE)
  set_propagated_clock [all_clocks]
  source $root/flow/scripts/extract.tcl
  set views $build/views
  file mkdir $views
  set build $views
  extract_routed
} else {
  load_stage 3_place.odb
  estimate_parasitics -placement
  set views $build
}

# timing view
write_timing_model -library_name ppp_lane_$corner -cell_name ppp_lane $views/ppp_lane_$corner.lib

# layout view
# The occupied layers are bloated into whole obstructions, so that the top
# routes no signal across a lane.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ppp_lane.lef
}
