source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 3_place.odb
set corner [lindex $corners 0]

# timing view
estimate_parasitics -placement
write_timing_model -library_name ppp_lane_$corner -cell_name ppp_lane $build/ppp_lane_$corner.lib

# layout view
# The occupied layers are bloated into whole obstructions, so that the top
# routes no signal across a lane.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/ppp_lane.lef
}
