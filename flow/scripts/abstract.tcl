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
# routes no signal across a lane. Each obstruction is then taken west to the
# lane's edge: the placed lane's obstructions begin at its core, and the top
# router ran in the 4.8 um band west of it, where the routed lane has wires
# (four LVS faults in top-signoff-2). The band on the east edge, where the
# lane's pins lie, and the 3.15 um bands north and south of the core stay
# open, because the top reaches the pins there and the channels between the
# lanes need the room.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ppp_lane.lef
  set input [open $views/ppp_lane.lef]
  set text [read $input]
  close $input
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "abstract: no obstruction section in $views/ppp_lane.lef"
  }
  set section [string range $text $start $end]
  set count [regsub -all {RECT\s+\S+\s+(\S+\s+\S+\s+\S+)\s*;} $section {RECT 0 \1 ;} section]
  if {$count == 0} {
    error "abstract: no obstruction rectangle in $views/ppp_lane.lef"
  }
  set output [open $views/ppp_lane.lef w]
  puts -nonewline $output [string replace $text $start $end $section]
  close $output
}
