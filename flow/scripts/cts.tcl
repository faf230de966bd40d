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

# channel trees (see clock_channels.tcl)
source $root/flow/scripts/clock_channels.tcl
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend column [$inst getBBox]
  }
}
set root_master [[ord::get_db] findMaster [lindex $cts_buffers end]]
channel_trees [[$block findBTerm clk] getNet] $column east 40 1e6 20 $root_master clock_channel
detailed_placement

# register tree
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers

# registers on trunk nets (see clock_channels.tcl)
trunk_register_buffers [[ord::get_db] findMaster [lindex $cts_buffers 0]]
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
