set ::clock_tree_built 1
if {$::env(PPP_LEVEL) eq "jinjar_ppp"} {
  source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
} else {
  source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
}
source $::env(PROJECT_ROOT)/flow/scripts/extract.tcl
# Settings of the routed ECO alone may stand in the level's eco_settings.tcl,
# read after its settings.tcl: a change there reruns the ECO and the stages
# after it, not the floorplan.
if {[file exists $root/flow/$level/eco_settings.tcl]} {
  source $root/flow/$level/eco_settings.tcl
}
if {![info exists eco_limit_cap_scale]} {
  set eco_limit_cap_scale 1.0
}
if {[info exists ::env(PPP_ECO_INPUT)]} {
  set eco_input $::env(PPP_ECO_INPUT)
}

proc eco_load {database} {
  global dont_use_cells min_signal_layer max_signal_layer
  load_stage $database
  set_dont_use $dont_use_cells
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
}

# global route data for every net
# The resizer tells the global router of each net that it touches, and
# crashed there (signal 11 in GlobalRouter::addDirtyNet) when a session had
# loaded a routed database without routing it globally: in release-11's lane
# a third pass crashed on its first resize. A global route in the session
# gives every net the router's data. Its guides are not used: the routing
# session routes globally again and gives every unchanged net its guides
# from the snapshot.
proc router_data {} {
  global route_adjustments
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[llength [info procs metal1_channels]] > 0} {
    metal1_channels
  }
  global_route -allow_congestion
}

proc eco_report {tag} {
  puts "eco $tag:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc net_pins {net} {
  lsort [concat \
    [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}] \
    [lmap port [$net getBTerms] {$port getName}]]
}

proc cell_state {inst} {
  list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

# snapshot of the routed input
# Pins, cells and global route guides before repair, so that the last step
# can tell the changed nets from the rest and give the rest their old guides.
proc write_snapshot {file} {
  set out [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    puts $out [list dict set pins_before [$net getName] [net_pins $net]]
    if {[$net isSpecial]} continue
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]
    }]
    puts $out [list dict set guides_before [$net getName] $guides]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out [list dict set cells_before [$inst getName] [cell_state $inst]]
  }
  close $out
}

proc read_snapshot {file} {
  global pins_before cells_before guides_before
  set pins_before {}
  set cells_before {}
  set guides_before {}
  source $file
}

# new and resized cells are legalised, every other cell stays
proc legalise {} {
  global cells_before eco_displacement
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 2] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $eco_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc changed_nets {} {
  global pins_before cells_before
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

# nets over a routed limit
# repair_design estimates each net from its Steiner tree, so it passes nets
# whose routed parasitics break a slew or capacitance limit (the FIFO macros'
# read data pins at up to 108.7 fF against 64 fF, and 7 macro input pins over
# their slew limit, in top-signoff-2). Each such net gets a buffer of
# buffer_cell next to its driver, which then drives only the buffer. Clock
# nets and nets driven by a port are left alone. The new buffers are
# returned; insert_buffer names them inside the net's module, with a number
# appended.
# distance of a macro pin's own buffer from the macro's edge, in DBU
if {![info exists ::eco_block_pin_offset]} {
  set ::eco_block_pin_offset 6000
}

proc buffer_violators {buffer_cell report} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set section ""
  set nets {}
  set block_pins {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> section]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    if {[string first / $name] < 0} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "buffer_violators: no pin $name (from $report)"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "buffer_violators: no net on $name (from $report)"
    }
    # A slew miss at a macro's input pin comes from the routed wire into
    # it, which a buffer at the driver does not shorten (four such misses
    # were left after two routed ECO passes on the lane of release-1): that
    # pin gets a buffer of its own next to it, outside the macro.
    set inst [$iterm getInst]
    if {$section eq "slew" && [[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      dict set block_pins $name $iterm
      continue
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  close $stream
  set count 0
  set buffers {}
  dict for {name iterm} $block_pins {
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edges [list \
      [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $::eco_block_pin_offset}] $y] \
      [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $::eco_block_pin_offset}] $y] \
      [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $::eco_block_pin_offset}]] \
      [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $::eco_block_pin_offset}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    lappend buffers [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_limit_$count -net_name eco_limit_net_$count]
    incr count
  }
  dict for {name net} $nets {
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$clock || $driver eq ""} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [[$driver getInst] getLocation] x y
    }
    lappend buffers [insert_buffer -buffer_cell $buffer_cell -net $name \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_limit_$count -net_name eco_limit_net_$count]
    incr count
  }
  puts "buffer_violators: [dict size $nets] nets over a limit, [dict size $block_pins] macro pins over the slew limit, $count buffered"
  return $buffers
}
