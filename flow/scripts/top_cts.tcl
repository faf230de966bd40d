source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_input_region.tcl
load_stage 4_0_scan.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# clock sources
# Each register's clock source, the clock gate or the clock port above it
# through buffers, is noted before the tree and compared at the end of the
# stage, so that no edit below moves a register across a clock gate.
proc clock_source {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    if {[$driver findITerm X] ne "NULL" && [$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    return "cell [$driver getName]"
  }
  error "clock source: no end above [[$pin getInst] getName]"
}
proc clock_sources {} {
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    dict set sources [$inst getName] [clock_source $pin]
  }
  return $sources
}
set sources_before [clock_sources]
puts "clock sources: [llength [lsort -unique [dict values $sources_before]]] for [dict size $sources_before] registers"

# fifo clock pins
# The FIFO macros are taken off the tree and hung on an earlier tree net
# afterwards, one buffer for each port (A, B), because the tree builder would
# balance them with the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {$name ni {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}} continue
    dict lappend macro_clock_pins [list $inst [string index $name 0]] $pin
    $pin disconnect
  }
}

# lane clock pins
# The lanes' clock pins are taken off the tree as well. Given the lanes as
# sinks with the insertion of their timing view, the tree builder clocked
# the top's registers 0.38 ns ahead of the lanes' registers and the lanes'
# pins 0.21 ns apart (release-2, on placement estimates). Each lane gets a
# buffer of its own beside its clock pin instead, hooked after the tree to
# the tree net that brings the lane's registers, the pin's arrival plus the
# view's insertion, to the mean of the top's registers.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_clock_pins {}
foreach lane $lanes {
  set pin [[$block findInst $lane] findITerm clk]
  dict set lane_clock_pins $lane $pin
  $pin disconnect
}

# input stage clock pins
# The input stage in the west margin is taken off the tree and gets a branch
# of its own afterwards. With its flops among the tree's sinks, the tree
# builder centred the register tree in the west channel, ran every spine
# branch from there, and clocked the input stage at 4.97 to 5.49 ns against
# a register mean of 4.28 ns at slow, past the insertion limit.
set input_clock_net [odb::dbNet_create $block input_stage_clk]
$input_clock_net setSigType CLOCK
set input_flops {}
foreach inst [$block getInsts] {
  if {![string match $input_region_cells [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  $pin disconnect
  $pin connect $input_clock_net
  lappend input_flops $inst
}
puts "input stage: [llength $input_flops] flops taken off the tree"
if {[llength $input_flops] == 0} {
  error "input stage: no flop matches $input_region_cells"
}

# lane insertion, from the lanes' timing view
foreach corner $corners {
  puts [format "lane insertion from the view: %.3f ns at %s" [lane_insertion $corner] $corner]
}

# No channel trees here: given the bands at the spine's south and north
# ends beyond the FIFO column their own subtrees, as the lane's channels get
# theirs, the tree builder clocked every register about 1.0 ns later (mean
# 4.11 ns against 3.10 ns at slow on the placement of release-3's top).
source $root/flow/scripts/clock_channels.tcl

# tree
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers

# registers on trunk nets (see clock_channels.tcl); release-3's earliest top
# registers (3.085 ns at slow, against a mean of 3.37 ns) were two on a
# trunk net.
trunk_register_buffers [[ord::get_db] findMaster [lindex $cts_buffers 0]]

# The tree's own wire repair leaves clock wires of about 1 mm, such as the
# branch through the west channel to the input stage. The global router
# detours them around the channel mouth (0.85 pF on one buffer), so they are
# split further.
repair_clock_nets -max_wire_length $clock_max_wire
detailed_placement
estimate_parasitics -placement

# constraints with the tree
# Port delays follow the mean arrival at the registers, which the SDC
# measures only once it sees a built tree.
set ::clock_tree_built 1
read_sdc $root/constraints/jinjar_ppp.sdc
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk slow]
puts [format "registers: mean clock arrival %.3f ns at slow" $register_arrival]

# The path iterator reads stale arrivals until a timing update is forced.
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  expr {[dict get $arrivals clk $corner] * 1e9}
}

# balance
# The tree builder leaves the gated engine branch early and the flops in
# the east margin, reached through a channel, up to 0.7 ns late. Both are
# brought to the mean arrival of the registers outside the gated branch,
# the gated branch by a chain of buffers behind its clock gate, and a late
# leaf buffer by taking its input from an earlier buffer on its own branch.
proc leaf_arrivals {} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
    if {![dict exists $arrivals clk]} continue
    dict lappend leaves $net [expr {[dict get $arrivals clk slow] * 1e9}]
  }
  return $leaves
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}


# Registers below a gate are found by walking its subtree.
proc subtree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach pin [[lindex $nets $index] getITerms] {
      if {![$pin isInputSignal]} continue
      # Every buffer counts, the tree's wire repair buffers (wire*) too:
      # walking clkbuf* alone left the nets below a wire repair buffer out
      # of the gated branch, and release-5 hooked gated leaves there to free
      # nets (56 registers lost their clock gate, found by sign-off's equiv).
      set inst [$pin getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$inst findITerm A] eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend nets [$output getNet]
    }
  }
  return $nets
}

set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set leaves [leaf_arrivals]
set gated_leaf_nets {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ni $clock_gate_masters} continue
  foreach net [subtree_nets [[$gate findITerm GCLK] getNet]] {
    dict set gated_leaf_nets $net 1
  }
}
set ungated {}
dict for {net arrivals} $leaves {
  if {![dict exists $gated_leaf_nets $net]} {
    lappend ungated {*}$arrivals
  }
}
set balance_target [mean $ungated]
puts [format "balance: %d registers outside the gated branches at %.3f ns at slow" [llength $ungated] $balance_target]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ni $clock_gate_masters} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set arrivals {}
  foreach net [subtree_nets $gated_net] {
    if {[dict exists $leaves $net]} {
      lappend arrivals {*}[dict get $leaves $net]
    }
  }
  set deficit [expr {$balance_target - [mean $arrivals]}]
  set count [expr {int(round($deficit / $clock_delay_step))}]
  puts [format "balance: %s, %d flops at %.3f ns, %d delay buffers" [$gate getName] [llength $arrivals] [mean $arrivals] $count]
  if {$count < 0} {
    # A late gated branch takes its clock from an earlier net of the free
    # tree near the gate, with a free slot under the fanout limit of 8
    # (release-3: the gated engine branch at 3.227 ns against 3.003 ns).
    set gate_pin [$gate findITerm CLK]
    set now [pin_arrival [$gate getName]/CLK slow]
    set wanted [expr {$now + $deficit}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_cost [expr {abs($deficit)}]
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[dict exists $gated_leaf_nets $net] || $net eq [$gate_pin getNet]} continue
      if {[llength [$net getITerms]] - 1 >= 8} continue
      lassign [$inst getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $macro_tap_reach * 1000} continue
      set cost [expr {abs([pin_arrival [$inst getName]/X slow] - $wanted)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best ne ""} {
      set old_net [$gate_pin getNet]
      $gate_pin disconnect
      $gate_pin connect $best
      puts [format "balance: %s clock input moved from %s to %s, %.3f ns off the wanted %.3f ns" \
        [$gate getName] [$old_net getName] [$best getName] $best_cost $wanted]
    }
    continue
  }
  if {$count == 0} continue
  lassign [$gate getLocation] x y
  set tail [odb::dbNet_create $block [$gate getName]_delayed_0]
  $tail setSigType CLOCK
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $tail
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master clock_delay_[string map {/ _} [$gate getName]]_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tail
    if {$index == $count - 1} {
      [$buffer findITerm X] connect $gated_net
    } else {
      set tail [odb::dbNet_create $block [$gate getName]_delayed_[expr {$index + 1}]]
      $tail setSigType CLOCK
      [$buffer findITerm X] connect $tail
    }
  }
}
detailed_placement
estimate_parasitics -placement

# A late leaf buffer climbs its branch as far as the lateness allows, within
# reach. Buffers left without a load on the way are removed.
proc driver_buffer {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match clkbuf* [[$pin getInst] getName]]} {
      return [$pin getInst]
    }
  }
  return ""
}

set leaves [leaf_arrivals]
set moved 0

# A leaf whose own branch has no earlier buffer within reach (release-3's
# latest top registers, at the spine's south end, hung behind a level-6
# branch buffer 1.1 mm away in the middle of the spine, through four wire
# repair buffers) is hooked to another net of the free tree within reach
# instead, the one whose arrival comes closest to its input's arrival less
# its lateness, with a free slot under the fanout limit of 8.
set gated_now {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ni $clock_gate_masters} continue
  foreach net [subtree_nets [[$gate findITerm GCLK] getNet]] {
    dict set gated_now $net 1
  }
}
set free_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[dict exists $gated_now [$output getNet]]} continue
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/X] vertices] 0] rise]
  if {![dict exists $arrivals clk]} continue
  lassign [$inst getLocation] x y
  lappend free_nets [list [$output getNet] [expr {[dict get $arrivals clk slow] * 1e9}] $x $y]
}
set hooked 0
proc tree_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [regexp {^(clkbuf|wire)} [[$pin getInst] getName]]} {
      return [$pin getInst]
    }
  }
  return ""
}
proc hook_far_leaf {leaf input start late} {
  global free_nets clock_retap_reach clock_late_limit clock_max_wire clock_delay_step far_chains
  global gated_now
  set block [ord::get_db_block]
  # A leaf below a clock gate stays below it.
  if {[dict exists $gated_now $input]} {
    return ""
  }
  lassign [$leaf getLocation] x y
  set own [[$leaf findITerm X] getNet]
  set wanted [expr {$start - $late}]
  set best ""
  set best_cost 1e9
  foreach entry $free_nets {
    lassign $entry net arrival net_x net_y
    if {$net eq $input || $net eq $own} continue
    if {[llength [$net getITerms]] - 1 >= 8} continue
    # Beyond reach, a chain of buffers at most clock_max_wire apart brings
    # the net to the leaf, each counted at clock_delay_step.
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set segments [expr {$distance > $clock_retap_reach * 1000 ? int(ceil($distance / ($clock_max_wire * 1000.0))) : 0}]
    set reached [expr {$arrival + $segments * $clock_delay_step}]
    if {$reached > $start - $clock_late_limit} continue
    set cost [expr {abs($reached - $wanted)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $segments $net_x $net_y]
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best net segments net_x net_y
  set master [[ord::get_db] findMaster $::clock_delay_buffer]
  for {set index 1} {$index <= $segments} {incr index} {
    # along x first, then y
    set fraction [expr {double($index) / ($segments + 1)}]
    set total [expr {abs($x - $net_x) + abs($y - $net_y)}]
    set along [expr {$fraction * $total}]
    if {$along <= abs($x - $net_x)} {
      set chain_x [expr {$net_x + ($x > $net_x ? 1 : -1) * $along}]
      set chain_y $net_y
    } else {
      set chain_x $x
      set chain_y [expr {$net_y + ($y > $net_y ? 1 : -1) * ($along - abs($x - $net_x))}]
    }
    set name clock_far_leaf_${far_chains}_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($chain_x)}] [expr {round($chain_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  if {$segments > 0} {
    incr far_chains
  }
  return $net
}
set far_chains 0
dict for {net arrivals} $leaves {
  set late [expr {[mean $arrivals] - $balance_target}]
  if {$late < $clock_late_limit} continue
  set leaf [driver_buffer $net]
  if {$leaf eq ""} continue
  lassign [$leaf getLocation] x y
  set input [[$leaf findITerm A] getNet]
  set start [pin_arrival [$leaf getName]/A slow]
  set tap $input
  set upper [driver_buffer $input]
  # A net takes the leaf only with a free slot under the kit's fanout limit
  # of 8: without that check, release-3's 230 retaps left two gated-branch
  # buffers driving 9 and 10 loads.
  while {$upper ne ""} {
    set candidate [[$upper findITerm A] getNet]
    lassign [$upper getLocation] upper_x upper_y
    if {abs($upper_x - $x) + abs($upper_y - $y) > $clock_retap_reach * 1000} break
    if {$start - [pin_arrival [$upper getName]/A slow] > $late} break
    if {[llength [$candidate getITerms]] - 1 < 8} {
      set tap $candidate
    }
    set upper [driver_buffer $candidate]
  }
  if {$tap eq $input} {
    set tap [hook_far_leaf $leaf $input $start $late]
    if {$tap eq ""} continue
    incr hooked
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $tap
  incr moved
  # The tree's wire repair buffers (wire*) on the way are removed as well.
  set unloaded [tree_driver $input]
  while {$unloaded ne "" && [llength [[[$unloaded findITerm X] getNet] getITerms]] == 1} {
    set dead_net [[$unloaded findITerm X] getNet]
    set above [[$unloaded findITerm A] getNet]
    set free_nets [lsearch -all -inline -not -exact -index 0 $free_nets $dead_net]
    odb::dbInst_destroy $unloaded
    odb::dbNet_destroy $dead_net
    set unloaded [tree_driver $above]
  }
}
puts "balance: $moved late leaf buffers tapped earlier, $hooked of them on another branch, $far_chains through a chain of buffers"
detailed_placement
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk slow]
puts [format "registers: mean clock arrival %.3f ns at slow after balancing" $register_arrival]

# tree nets by arrival
# Nets below a clock gate are left out, because a macro hung on one would be
# clocked only while the gate is open (top-drt-1 put the south FIFO there).
set gated_nets {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ni $clock_gate_masters} continue
  foreach net [subtree_nets [[$gate findITerm GCLK] getNet]] {
    dict set gated_nets [$net getName] 1
  }
}
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[dict exists $gated_nets [[$output getNet] getName]]} continue
  lassign [$inst getLocation] x y
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/X] vertices] 0] rise]
  if {![dict exists $arrivals clk]} continue
  lappend tree_nets [list [$output getNet] [expr {[dict get $arrivals clk slow] * 1e9}] $x $y]
}
puts "clk tree nets: [llength $tree_nets]"

# fifo clock buffers
# Each port gets its own buffer, 6 um out from its clock pins on the pin
# edge, driven from the tree net that brings the pins closest to the planned
# lead. The lead gives the read data time and covers the macros' input hold.
set macro_target [expr {$register_arrival - $macro_clock_lead}]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
dict for {key pins} $macro_clock_pins {
  lassign $key macro port
  set box [[lindex $pins 0] getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [dict create \
    west [expr {$x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $x}] \
    south [expr {$y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $y}]]
  switch [lindex [lsort -integer -stride 2 -index 1 $edges] 0] {
    west {set x [expr {[$macro_box xMin] - 6000 - [$buffer_master getWidth]}]}
    east {set x [expr {[$macro_box xMax] + 6000}]}
    south {set y [expr {[$macro_box yMin] - 6000 - [$buffer_master getHeight]}]}
    north {set y [expr {[$macro_box yMax] + 6000}]}
  }
  set name clock_macro_buffer_[string map {/ _} [$macro getName]]_$port
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  dict set macro_buffers $key [list $buffer $x $y [lindex $pins 0]]
}
detailed_placement

# Only tree nets near the buffer are taken, to keep its input wire short and
# its slew low.
proc hook_macro_buffer {buffer x y wanted} {
  global tree_nets macro_tap_reach reserved_nets
  set best ""
  set best_arrival 0.0
  set best_cost 1e9
  foreach entry $tree_nets {
    lassign $entry net arrival net_x net_y
    if {[dict exists $reserved_nets $net]} continue
    if {abs($net_x - $x) + abs($net_y - $y) > $macro_tap_reach * 1000} continue
    set cost [expr {abs($arrival - $wanted)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "no tree net within $macro_tap_reach um of [$buffer getName]"
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $best
  return $best_arrival
}

proc macro_pin_name {pin} {
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

# The buffer's own delay is first guessed, then measured and corrected.
# A tree net that feeds one of the lane buffers is reserved to it: with the
# lanes, the FIFO ports and the input stage free to share nets, each hook
# moved the others' arrivals (one lane's pin by 0.33 ns after its last
# round, in a trial on release-3's placement). The FIFO ports may share.
set reserved_nets {}
dict for {key entry} $macro_buffers {
  lassign $entry buffer x y pin
  set driver_arrival [hook_macro_buffer $buffer $x $y [expr {$macro_target - $macro_buffer_delay}]]
  dict set macro_buffers $key [list $buffer $x $y $pin $driver_arrival]
}
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set worst 0.0
  dict for {key entry} $macro_buffers {
    lassign $entry buffer x y pin driver_arrival
    set arrival [pin_arrival [macro_pin_name $pin] slow]
    set error [expr {$arrival - $macro_target}]
    set worst [expr {max($worst, abs($error))}]
    puts [format "round %d: %s at %.3f ns, tap at %.3f ns" $round [macro_pin_name $pin] $arrival $driver_arrival]
    if {abs($error) > 0.05} {
      set driver_arrival [hook_macro_buffer $buffer $x $y [expr {$driver_arrival - $error}]]
      dict set macro_buffers $key [list $buffer $x $y $pin $driver_arrival]
    }
  }
  if {$worst <= 0.05} break
  estimate_parasitics -placement
}
dict for {key entry} $macro_buffers {
  set pin [lindex $entry 3]
  set arrival [pin_arrival [macro_pin_name $pin] slow]
  puts [format "macro clock: %s at %.3f ns, lead %.3f ns" [macro_pin_name $pin] $arrival [expr {$register_arrival - $arrival}]]
}

# lane clock buffers
# Each lane's buffer stands 6 um out from its clock pin, on the pin's edge,
# and is hooked like the FIFO buffers, to the registers' mean less the
# view's insertion.
set lane_master [[ord::get_db] findMaster $lane_clock_buffer]
set balance_target_pin [expr {$register_arrival - [lane_insertion slow]}]
set lane_buffers {}
dict for {lane pin} $lane_clock_pins {
  set box [$pin getBBox]
  set lane_box [[$pin getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$lane_master getHeight] / 2}]
  if {[$box xMin] - [$lane_box xMin] < [$lane_box xMax] - [$box xMax]} {
    set x [expr {[$lane_box xMin] - 6000 - [$lane_master getWidth]}]
  } else {
    set x [expr {[$lane_box xMax] + 6000}]
  }
  set name clock_lane_buffer_$lane
  set buffer [odb::dbInst_create $block $lane_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $pin connect $net
  dict set lane_buffers $lane [list $buffer $x $y]
}
detailed_placement

# A tree net alone brought the lanes' pins only within 0.17 ns of their
# target (release-3: lane registers at 2.980 to 3.239 ns by the view against
# 3.070 ns). The lane buffer is hooked to a tree net no later than wanted,
# with a chain of up to four delay buffers, clock_delay_step each, making up
# the rest.
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
proc hook_padded {buffer x y wanted} {
  global tree_nets macro_tap_reach clock_delay_step delay_master lane_chains reserved_nets
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set best ""
  if {[dict exists $lane_chains $buffer]} {
    # Later rounds keep the net and change only the chain's length, as long
    # as that can make up the error: a new net brings a new wire to the
    # buffer, and the lanes' arrivals then jumped by up to 0.28 ns a round.
    lassign [dict get $lane_chains $buffer] insts nets base base_arrival
    dict unset reserved_nets $base
    set count [expr {int(round(($wanted - $base_arrival) / $clock_delay_step))}]
    if {$count >= 0 && $count <= 4} {
      set best [list $base $base_arrival $count]
    }
    foreach inst $insts {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    dict unset lane_chains $buffer
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  if {$best eq ""} {
    set best_cost 1e9
    foreach entry $tree_nets {
      lassign $entry net arrival net_x net_y
      if {[dict exists $reserved_nets $net]} continue
      if {abs($net_x - $x) + abs($net_y - $y) > $macro_tap_reach * 1000} continue
      if {$arrival > $wanted + $clock_delay_step / 2.0} continue
      set count [expr {min(4, max(0, int(round(($wanted - $arrival) / $clock_delay_step))))}]
      set cost [expr {abs($arrival + $count * $clock_delay_step - $wanted)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $arrival $count]
      }
    }
  }
  if {$best eq ""} {
    # No net within reach comes early enough (release-4: lane 2 wanted
    # 1.383 ns, and the earliest net within reach brought 1.468 ns): the
    # earliest net within reach is taken without a chain.
    foreach entry $tree_nets {
      lassign $entry net arrival net_x net_y
      if {[dict exists $reserved_nets $net]} continue
      if {abs($net_x - $x) + abs($net_y - $y) > $macro_tap_reach * 1000} continue
      if {$best eq "" || $arrival < [lindex $best 1]} {
        set best [list $net $arrival 0]
      }
    }
    if {$best ne ""} {
      puts [format "%s: no tree net within %d um at or before %.3f ns, the earliest (%.3f ns) taken" \
        [$buffer getName] $macro_tap_reach $wanted [lindex $best 1]]
    }
  }
  if {$best eq ""} {
    error "no tree net within $macro_tap_reach um of [$buffer getName]"
  }
  lassign $best net arrival count
  set base $net
  set insts {}
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set delay [odb::dbInst_create $block $delay_master [$buffer getName]_delay_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block [$buffer getName]_delay_${index}_clk]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net
    lappend insts $delay
    lappend nets $net
  }
  $input connect $net
  dict set lane_chains $buffer [list $insts $nets $base $arrival]
  dict set reserved_nets $base 1
  return [expr {$arrival + $count * $clock_delay_step}]
}
set lane_chains {}
dict for {key entry} $macro_buffers {
  dict set reserved_nets [[[lindex $entry 0] findITerm A] getNet] 1
}
dict for {lane entry} $lane_buffers {
  lassign $entry buffer x y
  set driver_arrival [hook_padded $buffer $x $y [expr {$balance_target_pin - $macro_buffer_delay}]]
  dict set lane_buffers $lane [list $buffer $x $y $driver_arrival]
}
detailed_placement
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set worst 0.0
  dict for {lane entry} $lane_buffers {
    lassign $entry buffer x y driver_arrival
    set arrival [pin_arrival $lane/clk slow]
    set error [expr {$arrival - $balance_target_pin}]
    set worst [expr {max($worst, abs($error))}]
    puts [format "lane round %d: %s/clk at %.3f ns, tap at %.3f ns" $round $lane $arrival $driver_arrival]
    if {abs($error) > 0.04} {
      set driver_arrival [hook_padded $buffer $x $y [expr {$driver_arrival - $error}]]
      dict set lane_buffers $lane [list $buffer $x $y $driver_arrival]
    }
  }
  if {$worst <= 0.04} break
  detailed_placement
  estimate_parasitics -placement
}
foreach lane $lanes {
  set arrival [pin_arrival $lane/clk slow]
  puts [format "lane clock: %s pin at %.3f ns, registers at %.3f ns with the view's insertion, against %.3f ns" \
    $lane $arrival [expr {$arrival + [lane_insertion slow]}] $register_arrival]
}

# input stage branch
# The input stage's flops get a tree of their own in the west margin: leaf
# buffers for runs of at most eight flops in y order, buffers above them in
# the same way until one root buffer drives at most eight, each buffer at the
# centre of its loads. A trunk of buffers at most clock_max_wire apart runs
# from a tap buffer at the spine's west edge along the middle of the west
# channel to the root. The tap buffer is hung on the tree net that brings
# the flops' mean arrival closest to the registers' mean, as the FIFO clock
# buffers are, within macro_tap_reach.
proc chain_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $buffer setPlacementStatus PLACED
  if {$input ne ""} {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm X] connect $output
  return $buffer
}

proc tree_level {sinks master prefix} {
  set block [ord::get_db_block]
  set sinks [lsort -integer -index 2 [lsort -integer -index 1 $sinks]]
  set drivers {}
  for {set first 0} {$first < [llength $sinks]} {incr first 8} {
    set group [lrange $sinks $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set index [llength $drivers]
    set net [odb::dbNet_create $block ${prefix}_$index]
    $net setSigType CLOCK
    set buffer [chain_buffer $master ${prefix}_buffer_$index $x $y "" $net]
    foreach sink $group {
      set pin [lindex $sink 0]
      $pin disconnect
      $pin connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
  }
  return $drivers
}

set sinks {}
foreach inst $input_flops {
  lassign [$inst getLocation] x y
  lappend sinks [list [$inst findITerm CLK] $x $y]
}
set leaf_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set trunk_master [[ord::get_db] findMaster $clock_delay_buffer]
set level 0
while {[llength $sinks] > 8} {
  set sinks [tree_level $sinks [expr {$level == 0 ? $leaf_master : $trunk_master}] input_stage_clk_$level]
  incr level
}
lassign [input_region_box] region_west region_south region_east region_north
set lane0_box [[$block findInst u_lane0] getBBox]
set lane1_box [[$block findInst u_lane1] getBBox]
set channel_y [expr {([$lane1_box yMax] + [$lane0_box yMin]) / 2}]
set root_x [expr {($region_west + $region_east) / 2}]
set root [chain_buffer $trunk_master input_stage_clk_root $root_x $channel_y "" $input_clock_net]
foreach sink $sinks {
  [lindex $sink 0] connect $input_clock_net
}
set tap_x [expr {[$lane0_box xMax] + 10000}]
set segments [expr {int(ceil(($tap_x - $root_x) / ($clock_max_wire * 1000.0)))}]
set next [$root findITerm A]
for {set index 1} {$index < $segments} {incr index} {
  set net [odb::dbNet_create $block input_stage_trunk_$index]
  $net setSigType CLOCK
  $next connect $net
  set x [expr {$root_x + ($tap_x - $root_x) * $index / $segments}]
  set buffer [chain_buffer $trunk_master input_stage_trunk_buffer_$index $x $channel_y "" $net]
  set next [$buffer findITerm A]
}
set net [odb::dbNet_create $block input_stage_trunk_0]
$net setSigType CLOCK
$next connect $net
set tap [chain_buffer $trunk_master input_stage_clock_tap $tap_x $channel_y "" $net]
puts [format "input stage: %d tree levels, trunk of %d segments from x = %.1f um" \
  $level $segments [expr {$tap_x / 1000.0}]]
detailed_placement

proc input_stage_arrival {} {
  global input_flops
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst $input_flops {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
    lappend arrivals [expr {[dict get $arrival clk slow] * 1e9}]
  }
  list [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

lassign [$tap getLocation] tap_x tap_y
set tap_arrival [hook_macro_buffer $tap $tap_x $tap_y [expr {$register_arrival - $input_branch_delay}]]
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  lassign [input_stage_arrival] mean_arrival earliest latest
  set error [expr {$mean_arrival - $register_arrival}]
  puts [format "input stage round %d: flops at %.3f ns (%.3f to %.3f), tap at %.3f ns" \
    $round $mean_arrival $earliest $latest $tap_arrival]
  if {abs($error) <= 0.05} break
  set tap_arrival [hook_macro_buffer $tap $tap_x $tap_y [expr {$tap_arrival - $error}]]
  estimate_parasitics -placement
}
lassign [input_stage_arrival] mean_arrival earliest latest
puts [format "input stage clock: flops at %.3f to %.3f ns, mean %.3f ns against the registers' %.3f ns" \
  $earliest $latest $mean_arrival $register_arrival]
save_stage 4_1_cts_tree.odb

# repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# reports
set reports $build/reports
file mkdir $reports
report_clock_skew
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set arrival [pin_arrival $lane/clk slow]
  puts [format "lane clock: %s pin at %.3f ns, flat insertion %.3f ns with the view's insertion" \
    $lane $arrival [expr {$arrival + [lane_insertion slow]}]]
}
set latest 0.0
foreach pin [all_registers -clock_pins] {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock [dict keys $arrivals] {
    set latest [expr {max($latest, [dict get $arrivals $clock slow] * 1e9)}]
  }
}
puts [format "registers and macros: latest clock arrival %.3f ns at slow" $latest]
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/4_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/4_cts_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns
# An instance and a net of one name make the written netlist unreadable
# (release-4: the lane buffers' delay cells and their output nets).
proc check_name_clashes {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      lappend clashes [$inst getName]
    }
  }
  if {[llength $clashes]} {
    error "[llength $clashes] instances share their name with a net: [lrange $clashes 0 4]"
  }
}
check_name_clashes
set moved_registers {}
dict for {name source} [clock_sources] {
  if {$source ne [dict get $sources_before $name]} {
    lappend moved_registers "$name ([dict get $sources_before $name] -> $source)"
  }
}
if {[llength $moved_registers]} {
  error "[llength $moved_registers] registers changed their clock source: [lrange $moved_registers 0 2]"
}
save_stage 4_cts.odb
