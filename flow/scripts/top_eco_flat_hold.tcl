source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
eco_load $eco_input
write_snapshot $build/flat_hold_snapshot.tcl
read_snapshot $build/flat_hold_snapshot.tcl
read_routed eco
eco_report "before the lane input delays at $corners"

# lane input hold
# At the lane inputs the lane's timing views ask for less hold than flat
# timing across both levels finds: on the layout of top-signoff-6 the views
# gave u_lane2/code2_i[11] +0.109 ns at fast, and flat timing -0.004 ns at
# the flop behind it, with 23 input flops of lanes 0 and 2 under 30 ps. Each
# lane input whose hold slack by the views is under flat_hold_margin gets a
# delay cell in front of its pin, outside the lane, as long as its setup
# slack allows.
set flat_hold_margin 0.14
set flat_hold_cell sg13g2_dlygate4sd1_1
set flat_setup_floor 0.6
set block [ord::get_db_block]
set delayed {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane_box [[$block findInst $lane] getBBox]
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || $hold >= $flat_hold_margin} continue
    if {$setup < $flat_setup_floor} {
      puts [format "flat hold: %s kept, hold %.3f ns, setup %.3f ns" [get_full_name $pin] $hold $setup]
      continue
    }
    set box [$iterm getBBox]
    set x [expr {[$box xMin] > [$lane_box xMin] + 1000 ? [$lane_box xMax] + 2000 : [$lane_box xMin] - 4000}]
    set name flat_hold_[string map {/ _ [ _ ] _} [get_full_name $pin]]
    insert_buffer -buffer_cell $flat_hold_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr {$x / 1000.0}] [expr {[$box yMin] / 1000.0}]] -buffer_name $name -net_name ${name}_net
    lappend delayed [list [get_full_name $pin] $hold $setup]
  }
}
puts "flat hold: [llength $delayed] lane inputs get a delay cell"
foreach entry $delayed {
  lassign $entry pin hold setup
  puts [format "flat hold: %s, hold %.3f ns, setup %.3f ns before" $pin $hold $setup]
}
legalise
estimate_parasitics -placement
read_routed_except eco [changed_nets]
foreach entry $delayed {
  lassign $entry pin
  puts [format "flat hold: %s, hold %.3f ns, setup %.3f ns after" $pin \
    [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max]]
}
eco_report "after the lane input delays at $corners, on estimates for the changed nets"
save_stage 5_8_flat_hold_placed.odb
