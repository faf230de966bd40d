source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
set ::clock_tree_built 1
load_stage 5_2_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
estimate_parasitics -placement

# tree nets outside the gated branch
source $::env(PROJECT_ROOT)/flow/scripts/clock_balance.tcl
set gated [gated_clock_nets $clock_gate_masters]

proc arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  expr {[dict get $arrivals clk slow] * 1e9}
}

# fifo clock buffers on gated nets
set touched {}
foreach buffer [$block getInsts] {
  if {![string match clock_macro_buffer_u_fifo* [$buffer getName]]} continue
  set input [$buffer findITerm A]
  set old [$input getNet]
  if {![dict exists $gated [$old getName]]} continue
  set wanted [arrival [$buffer getName]/A]
  lassign [$buffer getLocation] x y
  set best ""
  set best_cost 1e9
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [dict exists $gated [$net getName]]} continue
    if {[llength [$net getITerms]] > 8} continue
    lassign [$inst getLocation] net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
    if {$distance > 300} continue
    set cost [expr {abs([arrival [$inst getName]/X] - $wanted) + $distance / 1000.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} {
    error "no ungated tree net near [$buffer getName]"
  }
  puts "eco: [$buffer getName] from [$old getName] to [$best getName]"
  $input disconnect
  $input connect $best
  dict set touched [$old getName] $old
  dict set touched [$best getName] $best
}

# route the touched nets again
# Only their wires are taken off; the router keeps every other wire and
# uses the guides of the global route.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $build/reports/eco_fifo_clock_drc.rpt -verbose 1
save_stage 5_4_eco_fifo_clock.odb
