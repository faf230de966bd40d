source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set corner [lindex $corners 0]

# Timing view of the lane with its clock tree, for the top's tree until the
# routed lane's views exist. Wires are estimated from placement.
set ::clock_tree_built 1
load_stage 4_cts.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set views $root/build/flow/jinjar_ppp/lane_views
file mkdir $views
write_timing_model -library_name ppp_lane_$corner -cell_name ppp_lane $views/ppp_lane_$corner.lib
