source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
# The clock balance stage routes its own changes with this script, from its
# own database and snapshot into its own result.
set route_input [expr {[info exists ::env(PPP_ECO_ROUTE_INPUT)] ? $::env(PPP_ECO_ROUTE_INPUT) : "5_3_eco_hold.odb"}]
set route_snapshot [expr {[info exists ::env(PPP_ECO_SNAPSHOT)] ? $::env(PPP_ECO_SNAPSHOT) : "eco_snapshot.tcl"}]
set route_output [expr {[info exists ::env(PPP_ECO_OUTPUT)] ? $::env(PPP_ECO_OUTPUT) : "5_3_eco.odb"}]
eco_load $route_input
read_snapshot $build/$route_snapshot
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# guides
# A new global route gives guides to the changed nets. Every other net gets
# its old guides back, so that the detailed router finds its wires inside
# them and leaves them alone.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[llength [info procs metal1_channels]] > 0} {
  metal1_channels
}
global_route -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt
set changed [changed_nets]
foreach name $eco_reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  dict set changed $name $net
}
set restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name] || ![dict exists $guides_before $name]} continue
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry [dict get $guides_before $name] {
    lassign $entry layer via x1 y1 x2 y2 congested term
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $term
  }
  incr restored
}
set destroyed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $changed] nets changed, $destroyed wires taken off, $restored nets keep their guides"

# route
connect_supplies
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 -droute_end_iter $droute_iterations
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
  puts "eco: congestion marks taken off the guides of $cleared nets"
}
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas
  clear_congestion_marks
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 -droute_end_iter $droute_iterations
}
check_antennas -report_file $build/reports/eco_antennas.log
connect_supplies
save_stage $route_output

extract_routed
eco_report "after routing at $corners"
