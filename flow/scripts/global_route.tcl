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
# nets across the macro column
# A net whose pins all lie far west of the east end of a macro group, some
# north and some south of it, takes the straight way over the group, where no
# layer is free, rather than the long detour round its east end (a_word[12]
# and three more over u_acc_a and u_acc_b in lane-route-6, and three nets
# from the logic south of the column into the channel above u_acc_c in
# release-10, whose Metal5 jogs shorted the macro straps in every pass). A
# buffer at the group's east end gives each half a shortest path round it.
# The back-to-back pair goes first, so that a net across the whole column is
# split at both. Below u_acc_c the router crossed even with pins 72 um from
# the east end, so every net across it is split.
set crossing_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set crossings 0
foreach {group crossing_reach} {{u_acc_a u_acc_b} 400 {u_acc_c} 0} {
  set boxes {}
  foreach name $group {
    lappend boxes [[$block findInst $name/u_macro] getBBox]
  }
  set group_south [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set group_north [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set group_east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set north {}
    set south {}
    set driver ""
    set east_most 0
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if {!$found} continue
      set east_most [expr {max($east_most, $x)}]
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
      if {$y > $group_north && $x < $group_east} {
        lappend north $pin
      } elseif {$y < $group_south && $x < $group_east} {
        lappend south $pin
      }
    }
    if {![llength $north] || ![llength $south] || $driver eq ""} continue
    if {$east_most > $group_east - round($crossing_reach * 1000)} continue
    set far [expr {$driver in $north ? $south : $north}]
    set buffer [odb::dbInst_create $block $crossing_buffer crossing_buffer_$crossings]
    set far_net [odb::dbNet_create $block crossing_net_$crossings]
    foreach pin $far {
      $pin disconnect
      $pin connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    $buffer setLocation [expr {$group_east + round(($macro_halo + 6) * 1000)}] [expr {($group_south + $group_north) / 2}]
    $buffer setPlacementStatus PLACED
    puts "crossing: [$net getName] buffered at the east end of $group, [llength $far] pins beyond"
    incr crossings
  }
}
connect_supplies
detailed_placement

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
# The routes are made again in full, because the incremental route after
# timing repair had not ended after 20 minutes on the congested mouths.
detailed_placement
global_route -congestion_report_file $build/reports/congestion_repair_timing.rpt -allow_congestion

# antennas
# Antennas are repaired after detailed routing only. Here the diodes'
# reroute on the congested channel mouths ran for over ten minutes without an
# end (lane-route-6).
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
