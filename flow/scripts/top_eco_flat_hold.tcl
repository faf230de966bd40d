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
# clock nets over the fanout limit
# The tree builder joins the levels of an H-tree whose segments are shorter
# than its buffer distance, so a small sink region gets a root with more
# branches than the Liberty's fanout limit of 8: in release-12's preview the
# 71 reg_clk sinks lay in 185 x 98 um and clkbuf_0_reg_clk drove all 16
# level-4 buffers, which sign-off's electrical check failed. Each such net
# gets a buffer of its driver's cell for every 8 loads, by x, at the loads'
# centre, so that every branch gains the same stage.
set clock_fanout_limit 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq "" || [llength $loads] <= $clock_fanout_limit} continue
  if {![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $clock_fanout_limit - 1) / $clock_fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    set pins {}
    foreach member $members {
      lassign $member member_x member_y name
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
      lappend pins [get_pins [string map {\\ {}} $name]]
    }
    set name clock_split_[string map {/ _ [ _ ] _} [$net getName]]_$group
    set inserted [insert_buffer -buffer_cell [[$driver getMaster] getName] -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {$x / [llength $members] / 1000.0}] [expr {$y / [llength $members] / 1000.0}]] \
      -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $inserted]]
    if {$buffer eq "NULL"} {
      error "clock fanout: no buffer $name after insert_buffer"
    }
    [[$buffer findITerm X] getNet] setSigType CLOCK
  }
  puts "clock fanout: [$net getName] from [$driver getName] drove [llength $loads] loads, now $groups buffers"
  incr split
}
puts "clock fanout: $split clock nets split"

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
