# clock taps of the routed top
# The tree stage sets the lanes' and the FIFO ports' clock taps on placement
# estimates. On the routed top of release-6 the top's registers came out at
# a mean of 3.137 ns at slow, 0.083 ns later than the tree stage's estimate,
# and the four lanes' registers 0.06 to 0.15 ns before that mean (flat
# timing across both levels), since the delay chains in front of the lane
# buffers step by clock_delay_step and the tree stage stops within 0.04 ns
# of its estimate. This stage reads the routed tree on the extracted
# parasitics and sets each tap again:
# - a lane whose registers' latest arrival (the pin's arrival plus the lane
#   view's insertion) is late on the top's mean by more than
#   clock_tap_tolerance loses delay buffers of its chain, one at a time;
# - a lane that is early, and a FIFO port whose lead on the mean exceeds the
#   planned lead by more than the tolerance, gets pad buffers at its clock
#   buffer's input, each of the cell in clock_pad_cells that comes closest
#   to the deficit (balance_pad in clock_balance.tcl).
# Before that, a leaf buffer of the free tree whose latest register is
# later than the mean by more than clock_tail_limit takes its input from a
# net higher up its own branch or another free tree net, within
# clock_tail_reach and with a free slot under the kit's fanout limit of 8
# (nets feeding a tap's buffer left out): the net whose arrival brings the leaf
# closest to clock_tail_aim after the mean, and never more than
# clock_tail_floor before it. The tree stage does the same on estimates with
# clock_late_limit (0.2 ns), and release-6's routed top still had 33 leaves
# over 0.12 ns late on the flow's extraction, the latest 0.211 ns.
# Nets that change are routed by route_eco.tcl in a run of its own, and the
# routed ECO that follows times the routed clock.
source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_balance.tcl
eco_load $eco_input
write_snapshot $build/eco_clock_snapshot.tcl
read_snapshot $build/eco_clock_snapshot.tcl
read_routed eco
eco_report "before the clock taps at $corners"
set corner [lindex $corners 0]
set block [ord::get_db_block]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set insertion [lane_insertion $corner]

# mean clock arrival of the top's registers: every register clock pin but
# the lanes' and the macros'
proc top_register_mean {corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [expr {[dict get $by_corner $corner] * 1e9}]
  }
  if {[llength $arrivals] == 0} {
    error "top_eco_clock: no register clock pin"
  }
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]
}

proc fifo_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_macro_buffer_u_fifo* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] == 0} {
    error "top_eco_clock: no FIFO clock buffer"
  }
  return $buffers
}

proc buffer_sink {buffer} {
  foreach pin [[balance_output_net $buffer] getITerms] {
    if {[$pin isInputSignal]} {
      return [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
  }
  error "top_eco_clock: [$buffer getName] drives no pin"
}

proc tap_report {tag} {
  global corner lanes insertion
  lassign [top_register_mean $corner] mean low high count
  puts [format "clock taps %s: %d registers at %.3f to %.3f ns, mean %.3f ns, at %s" $tag $count $low $high $mean $corner]
  foreach lane $lanes {
    set arrival [balance_pin_arrival $lane/clk $corner]
    puts [format "clock taps %s: %s/clk at %.3f ns, latest register %.3f ns by the view, %+.3f ns on the mean" \
      $tag $lane $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
  }
  foreach buffer [fifo_buffers] {
    set pin [buffer_sink $buffer]
    set arrival [balance_pin_arrival $pin $corner]
    puts [format "clock taps %s: %s at %.3f ns, lead %.3f ns" $tag $pin $arrival [expr {$mean - $arrival}]]
  }
  return $mean
}

# The last delay buffer of a lane's chain is taken out: its loads move to
# its input net.
proc unpad_lane {lane} {
  set block [ord::get_db_block]
  set last ""
  foreach inst [$block getInsts] {
    if {[regexp "^clock_lane_buffer_${lane}_delay_(\\d+)\$" [$inst getName]]} {
      set last $inst
    }
  }
  if {$last eq ""} {
    return 0
  }
  set input [[$last findITerm A] getNet]
  set output [balance_output_net $last]
  foreach pin [$output getITerms] {
    if {[$pin getInst] eq $last} continue
    $pin disconnect
    $pin connect $input
  }
  puts "clock taps: [$last getName] taken out of $lane's chain"
  dict set ::removed_nets [$output getName] 1
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  return 1
}

set mean [tap_report "before"]
set ::balance_pin_origin {}
# Nets taken out are dropped from the extracted parasitics as well.
set removed_nets {}
proc refresh {} {
  read_routed_except eco [dict merge [changed_nets] $::removed_nets]
}
set ::balance_refresh refresh

# late leaves
# tree buffers: the tree builder's (clkbuf*, wire*) and the clock net
# repair's (max_length*)
proc tree_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [regexp {^(clkbuf|wire|max_length)} [[$pin getInst] getName]]} {
      return [$pin getInst]
    }
  }
  return ""
}

# driver of a tree net, the tree stage's far leaf chains included
proc chain_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [regexp {^(clkbuf|wire|max_length|clock_far_leaf)} [[$pin getInst] getName]]} {
      return [$pin getInst]
    }
  }
  return ""
}
set gated [gated_clock_nets $clock_gate_masters]
sta::worst_slack_cmd max
set leaf_latest {}
dict for {pin by_corner} [dict get [::clock_arrival::latencies] clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set net [$iterm getNet]
  set arrival [expr {[dict get $by_corner $corner] * 1e9}]
  if {![dict exists $leaf_latest $net] || [dict get $leaf_latest $net] < $arrival} {
    dict set leaf_latest $net $arrival
  }
}
# free tree nets, by their driver's output arrival; nets that feed a lane's,
# a FIFO port's or a pad's buffer are left out, as in the tree stage
set free_nets {}
proc unloaded_tree_buffers {} {
  set unloaded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(clkbuf|wire|max_length|clock_far_leaf)} [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} continue
    if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
      dict set unloaded [$inst getName] 1
    }
  }
  return $unloaded
}
set unloaded_before [unloaded_tree_buffers]
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|wire|max_length)} [$inst getName]]} continue
  set output [balance_output_net $inst]
  if {$output eq "" || [$output getSigType] ne "CLOCK" || [dict exists $gated [$output getName]]} continue
  set reserved 0
  foreach pin [$output getITerms] {
    if {[regexp {^clock_(lane_buffer|macro_buffer|tap_pad)} [[$pin getInst] getName]]} {
      set reserved 1
    }
  }
  if {$reserved} continue
  # only clk's tree (reg_clk has its own)
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/X] vertices] 0] rise]
  if {![dict exists $arrivals clk]} continue
  lassign [$inst getLocation] net_x net_y
  lappend free_nets [list $output [expr {[dict get $arrivals clk $corner] * 1e9}] $net_x $net_y]
}
set moved 0
dict for {net latest} $leaf_latest {
  set late [expr {$latest - $mean}]
  if {$late <= $clock_tail_limit || [dict exists $gated [$net getName]]} continue
  set leaf [tree_driver $net]
  if {$leaf eq ""} continue
  set input [[$leaf findITerm A] getNet]
  if {[dict exists $gated [$input getName]]} continue
  lassign [$leaf getLocation] x y
  set start [balance_pin_arrival [$leaf getName]/A $corner]
  set need [expr {$late - $clock_tail_aim}]
  set tap $input
  set best_error $need
  set upper [tree_driver $input]
  while {$upper ne ""} {
    set candidate [[$upper findITerm A] getNet]
    lassign [$upper getLocation] upper_x upper_y
    if {abs($upper_x - $x) + abs($upper_y - $y) > $clock_tail_reach * 1000} break
    set gain [expr {$start - [balance_pin_arrival [$upper getName]/A $corner]}]
    if {$gain > $late + $clock_tail_floor} break
    if {[llength [$candidate getITerms]] - 1 < 8 && abs($gain - $need) < $best_error} {
      set tap $candidate
      set best_error [expr {abs($gain - $need)}]
    }
    set upper [tree_driver $candidate]
  }
  # any other free net within reach, by its driver's output arrival
  foreach entry $free_nets {
    lassign $entry candidate arrival net_x net_y
    if {$candidate eq $input || $candidate eq $net} continue
    if {abs($net_x - $x) + abs($net_y - $y) > $clock_tail_reach * 1000} continue
    if {[llength [$candidate getITerms]] - 1 >= 8} continue
    set gain [expr {$start - $arrival}]
    if {$gain > $late + $clock_tail_floor} continue
    if {abs($gain - $need) < $best_error} {
      set tap $candidate
      set best_error [expr {abs($gain - $need)}]
    }
  }
  if {$tap eq $input} {
    puts [format "clock taps: leaf %s %.3f ns late, no earlier net within reach" [$leaf getName] $late]
    continue
  }
  puts [format "clock taps: leaf %s %.3f ns late, from %s to %s" [$leaf getName] $late [$input getName] [$tap getName]]
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $tap
  incr moved
  # A tree buffer left without a load goes, and the one above it when that
  # is left without a load in turn, as in the tree stage; its net leaves the
  # candidates. With wire repair buffers alone removed, release-7's stage
  # left three buffers driving nets without a load, and the router stopped
  # on them (DRT-0222), as it did on the last buffers of three far leaf
  # chains of the tree stage in release-12's preview.
  set unloaded [chain_driver $input]
  while {$unloaded ne "" && [llength [[[$unloaded findITerm X] getNet] getITerms]] == 1} {
    set dead_net [[$unloaded findITerm X] getNet]
    set above [[$unloaded findITerm A] getNet]
    puts "clock taps: [$unloaded getName] left without a load, removed"
    dict set removed_nets [$dead_net getName] 1
    set free_nets [lsearch -all -inline -not -exact -index 0 $free_nets $dead_net]
    odb::dbInst_destroy $unloaded
    odb::dbNet_destroy $dead_net
    set unloaded [chain_driver $above]
  }
}
# No tree buffer may be left without a load by this stage (the tree stage
# leaves a few, such as release-6's clkbuf_1_0__f_clk, which stand).
dict for {name flag} [unloaded_tree_buffers] {
  if {![dict exists $unloaded_before $name]} {
    error "top_eco_clock: $name drives no load after the late leaves"
  }
}
puts "clock taps: $moved late leaves tapped earlier"
if {$moved > 0} {
  refresh
  set mean [tap_report "after the late leaves"]
}

# lanes late on the mean
set changed 0
foreach lane $lanes {
  for {set round 0} {$round < 4} {incr round} {
    set late [expr {[balance_pin_arrival $lane/clk $corner] + $insertion - $mean}]
    if {$late <= $clock_tap_tolerance || ![unpad_lane $lane]} break
    incr changed
  }
}
if {$changed > 0} {
  refresh
}

proc set_tap {buffer sink early} {
  global clock_tap_tolerance clock_pad_cells clock_pad_max corner
  if {$early > $clock_tap_tolerance} {
    balance_pad $buffer $early $clock_tap_tolerance $clock_pad_cells $clock_pad_max $corner clock_tap_pad
  }
}

# skew window
# A lane's sinks lie between its pin's arrival plus the view's shortest
# clock tree path, which ends at an SRAM clock pin, and that plus the
# longest. A lane on the mean by its latest register can still have its SRAM
# pins more than the skew limit before the top's latest flops, so every
# sink, lanes' and FIFO SRAM pins included, is held within clock_skew_aim
# of the latest one.
proc lane_clock_path {corner kind} {
  global lane_views
  set stream [open $lane_views/ppp_lane_$corner.lib]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  set start [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$start < 0 || ![regexp -start $start {values\("([-0-9.e]+)"\)} $text -> value]} {
    error "top_eco_clock: no ${kind}_clock_tree_path on clk in the lane view at $corner"
  }
  return $value
}
set lane_earliest [lane_clock_path $corner min]
if {[lane_clock_path $corner max] != $insertion} {
  error "top_eco_clock: the lane view's longest clock path differs from its insertion"
}

# sinks as {name arrival}: top registers and SRAM pins, and each lane's
# earliest and latest sink
proc clock_sinks {} {
  global corner lanes insertion lane_earliest
  sta::worst_slack_cmd max
  set sinks {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getName] eq "ppp_lane"} continue
    dict set sinks [get_full_name $pin] [expr {[dict get $by_corner $corner] * 1e9}]
  }
  foreach buffer [fifo_buffers] {
    foreach pin [[balance_output_net $buffer] getITerms] {
      if {![$pin isInputSignal]} continue
      set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
      dict set sinks $name [balance_pin_arrival $name $corner]
    }
  }
  foreach lane $lanes {
    set arrival [balance_pin_arrival $lane/clk $corner]
    dict set sinks "$lane earliest" [expr {$arrival + $lane_earliest}]
    dict set sinks "$lane latest" [expr {$arrival + $insertion}]
  }
  return $sinks
}

proc skew_report {tag} {
  global corner
  set sinks [clock_sinks]
  set early_name ""
  set late_name ""
  dict for {name arrival} $sinks {
    if {$early_name eq "" || $arrival < [dict get $sinks $early_name]} {
      set early_name $name
    }
    if {$late_name eq "" || $arrival > [dict get $sinks $late_name]} {
      set late_name $name
    }
  }
  set early [dict get $sinks $early_name]
  set late [dict get $sinks $late_name]
  puts [format "clock taps %s: skew %.3f ns at %s, from %s at %.3f ns to %s at %.3f ns" \
    $tag [expr {$late - $early}] $corner $early_name $early $late_name $late]
  list $early $late
}

# early lanes and FIFO ports
# A tap is padded to the larger of its deficit on the mean and its deficit
# on the floor of the window. The floor's deficit is aimed past by the
# tolerance, since padding ends within the tolerance short of its aim.
lassign [skew_report "before the pads"] early late
set floor [expr {$late - $clock_skew_aim}]
foreach lane $lanes {
  set arrival [balance_pin_arrival $lane/clk $corner]
  set on_mean [expr {$mean - $arrival - $insertion}]
  set on_floor [expr {$floor - $arrival - $lane_earliest}]
  if {$on_floor > 0} {
    set on_floor [expr {$on_floor + $clock_tap_tolerance}]
  }
  set deficit [expr {max($on_mean, $on_floor)}]
  if {$deficit > 0} {
    set_tap [$block findInst clock_lane_buffer_$lane] $lane/clk $deficit
  }
}
foreach buffer [fifo_buffers] {
  set pin [buffer_sink $buffer]
  set arrival [balance_pin_arrival $pin $corner]
  set on_mean [expr {$mean - $arrival - $macro_clock_lead}]
  set on_floor [expr {$floor - $arrival}]
  if {$on_floor > 0} {
    set on_floor [expr {$on_floor + $clock_tap_tolerance}]
  }
  set deficit [expr {max($on_mean, $on_floor)}]
  if {$deficit > 0} {
    set_tap $buffer $pin $deficit
  }
}
legalise
refresh
tap_report "after, on estimates for the changed nets"
lassign [skew_report "after, on estimates for the changed nets"] early late
if {$late - $early > $clock_skew_limit} {
  error [format "top_eco_clock: skew %.3f ns is over clock_skew_limit (%.3f ns)" [expr {$late - $early}] $clock_skew_limit]
}
eco_report "after the clock taps at $corners"
save_stage 5_4_clock_placed.odb
