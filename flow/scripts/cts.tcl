source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 4_0_scan.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# macro clock pins
# The macros are taken off the register tree and hung on an earlier tree net
# afterwards, because the tree builder would balance them with the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {A_CLK A_BIST_CLK}} continue
    dict lappend macro_clock_pins $inst $pin
    $pin disconnect
  }
}

# channel trees
# The register tree builder lays an H-tree over the whole lane and moves the
# branch points that fall on the macro column into the nearest channel, so
# branches from the middle channel fed leaves in the north and south
# channels round the macros: the routed tree clocked the channel registers
# up to 1.0 ns after those of the logic region. The registers in each band
# of the column (the channels between macros and the band beyond the end
# macro) are given a net of their own, driven by a buffer at the band's
# east mouth, so that the tree builder grows a subtree inside the band and
# balances it with the rest. A band counts from 40 um high, and a register
# in it from 20 um east of the column in.
set channel_min_height 40
set channel_reach 20
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend column [$inst getBBox]
  }
}
set column_east [tcl::mathfunc::max {*}[lmap box $column {$box xMax}]]
set column [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column]
set die [$block getDieArea]
set bands {}
set south [$die yMin]
foreach box $column {
  if {[$box yMin] - $south >= $channel_min_height * 1000} {
    lappend bands [list $south [$box yMin]]
  }
  set south [expr {max($south, [$box yMax])}]
}
if {[$die yMax] - $south >= $channel_min_height * 1000} {
  lappend bands [list $south [$die yMax]]
}
set root_master [[ord::get_db] findMaster [lindex $cts_buffers end]]
set clock_net [[$block findBTerm clk] getNet]
set index 0
foreach band $bands {
  lassign $band band_south band_north
  set sinks {}
  foreach pin [$clock_net getITerms] {
    lassign [[$pin getInst] getLocation] x y
    if {$x < $column_east + $channel_reach * 1000 && $y >= $band_south && $y < $band_north} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} continue
  set buffer [odb::dbInst_create $block $root_master clock_channel_buffer_$index]
  $buffer setLocation [expr {$column_east + 5000}] [expr {($band_south + $band_north) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_channel_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net
  foreach pin $sinks {
    $pin disconnect
    $pin connect $net
  }
  puts [format "channel tree %d: %d registers between y = %.1f and %.1f um" \
    $index [llength $sinks] [expr {$band_south / 1000.0}] [expr {$band_north / 1000.0}]]
  incr index
}
detailed_placement

# register tree
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers

# registers on trunk nets
# The tree builder can leave a register on a net that also drives tree
# buffers. Such a net spans hundreds of microns, so the register sees a slow
# clock edge and arrives a buffer stage early. Each such register gets a leaf
# buffer of its own beside it.
# The tree builder's dummy loads (clkload*) drive nothing and are part of
# the balance, so they stay.
proc drives_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set leaf_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clock_channel_buffer* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set tree_loads 0
  set register_pins {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set sink [$pin getInst]
    if {[string match clkbuf* [$sink getName]]} {
      incr tree_loads
    } elseif {[drives_net $sink]} {
      lappend register_pins $pin
    }
  }
  if {$tree_loads == 0} continue
  foreach pin $register_pins {
    set register [$pin getInst]
    lassign [$register getLocation] x y
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_register_$moved]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_register_$moved]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $pin disconnect
    $pin connect $leaf
    puts [format "register on trunk net %s: %s at (%.1f, %.1f) um gets %s" \
      [$net getName] [$register getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$buffer getName]]
    incr moved
  }
}
puts "registers on trunk nets: $moved given a leaf buffer"
detailed_placement
estimate_parasitics -placement

# constraints with the tree
# Port delays follow the mean arrival at the registers, which the SDC
# measures only once it sees a built tree.
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk slow]
puts [format "registers: mean clock arrival %.3f ns at slow" $register_arrival]

# The path iterator reads stale arrivals until a timing update is forced.
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  expr {[dict get $arrivals clk $corner] * 1e9}
}

# tree nets by arrival
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend tree_nets [list [$output getNet] [pin_arrival [$inst getName]/X slow] $x $y]
}
puts "tree nets: [llength $tree_nets]"

# macro clock buffers
# Each macro gets its own buffer beside its clock pins, driven from the tree
# net that brings the pins closest to the planned lead. The lead gives the
# read data time and covers the macros' input hold.
set macro_target [expr {$register_arrival - $macro_clock_lead}]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
dict for {macro pins} $macro_clock_pins {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {[$box yMin] > [[$macro getBBox] yMin] + 1000 ? [$box yMax] + 6000 : [$box yMin] - 6000}]
  set buffer [odb::dbInst_create $block $buffer_master clock_macro_buffer_[string map {/ _} [$macro getName]]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$buffer getName]_clk]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  dict set macro_buffers $macro [list $buffer $x $y]
}
detailed_placement

# Only tree nets near the macro are taken, to keep the wire to the buffer
# short and its slew low.
proc hook_macro_buffer {buffer x y wanted} {
  global tree_nets macro_tap_reach
  set best ""
  set best_arrival 0.0
  set best_cost 1e9
  foreach entry $tree_nets {
    lassign $entry net arrival net_x net_y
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

# The buffer's own delay is first guessed, then measured and corrected.
dict for {macro entry} $macro_buffers {
  lassign $entry buffer x y
  set driver_arrival [hook_macro_buffer $buffer $x $y [expr {$macro_target - $macro_buffer_delay}]]
  dict set macro_buffers $macro [list $buffer $x $y $driver_arrival]
}
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set worst 0.0
  dict for {macro entry} $macro_buffers {
    lassign $entry buffer x y driver_arrival
    set arrival [pin_arrival [$macro getName]/A_CLK slow]
    set error [expr {$arrival - $macro_target}]
    set worst [expr {max($worst, abs($error))}]
    puts [format "round %d: %s at %.3f ns, tap at %.3f ns" $round [$macro getName] $arrival $driver_arrival]
    if {abs($error) > 0.05} {
      set driver_arrival [hook_macro_buffer $buffer $x $y [expr {$driver_arrival - $error}]]
      dict set macro_buffers $macro [list $buffer $x $y $driver_arrival]
    }
  }
  if {$worst <= 0.05} break
  estimate_parasitics -placement
}
dict for {macro entry} $macro_buffers {
  set arrival [pin_arrival [$macro getName]/A_CLK slow]
  puts [format "macro clock: %s at %.3f ns, lead %.3f ns" [$macro getName] $arrival [expr {$register_arrival - $arrival}]]
}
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
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 4_cts.odb
