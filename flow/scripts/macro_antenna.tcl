source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
source $root/flow/scripts/diodes.tcl
# Protection diodes beside macro input pins, and in the lane beside the
# gates behind its input ports, on the routed block.
#
# The router's antenna check counts a net's driver for every layer, but
# while a layer is etched only a driver or diode that the layers up to it
# join protects a gate; a macro input joined to its driver only through a
# higher metal, or a gate joined to the block's port pin before any diode,
# can break the kit's limit while the router's check passes it.
# macro_pin_antennas.py finds such pins layer by layer from the routed DEF;
# each gets a diode of diode_master beside it, outside the macro or next to
# the gate, and route_eco.tcl then routes the changed nets in a session of
# its own. With PPP_MACRO_ANTENNA_CHECK set, the session reads the routed
# result instead and fails if any pin is left; the make rules run the stage
# in up to three rounds.

set diode_master_name sg13g2_antennanp
# A pin is taken from 80% of the kit's limit of 200 without a diode, so that
# the stage's estimate of the wire areas (each wire at its layer's width)
# does not decide a pin at the limit. On release-13's lane it took 232.0 for
# the pin that the kit's deck read at 232.4.
set macro_antenna_limit 160
# distance of a diode from the macro's edge before legalisation, in DBU
set macro_antenna_offset 6000
# At the top the lanes' inputs are left to the lane pin antenna stage, which
# reads the gate and wire areas behind them from the routed lane.
set macro_antenna_skip {ppp_lane}
# In the lane, every gate behind an input port is judged too, since the top
# routes the rest of the net. The decap and spare stage puts a diode beside
# each gate that an input port drives at that stage (diodes.tcl); the routed
# ECO passes come later and put delay cells between ports and their input
# buffers, away from those diodes. A gate whose part of the net reaches the
# port pin with no diode, up to some layer, gets a diode beside it here, and
# the check of the routed result stops the build if one is left. Clock
# ports, whose nets are the clock tree's root, are left out, as in diodes.tcl.
# The top's own input ports are not judged.
set macro_antenna_ports [expr {$level eq "ppp_lane"}]
set macro_antenna_placed [expr {[info exists ::env(PPP_ANTENNA_PLACED)] ? $::env(PPP_ANTENNA_PLACED) : "5_7_macro_antenna_placed.odb"}]

# names of the ports that the constraints make clock sources
proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  if {![llength $names]} {
    error "macro antennas: no clock port found in the constraints"
  }
  return $names
}

# the nets of the input ports whose gates are judged: {name net ...}
proc judged_port_nets {block} {
  set nets {}
  if {!$::macro_antenna_ports} {
    return {}
  }
  set clock_ports [clock_port_names]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} continue
    dict set nets [[$bterm getNet] getName] [$bterm getNet]
  }
  return $nets
}

proc write_macro_pin_table {block file} {
  set nets [judged_port_nets $block]
  set ports [dict size $nets]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::macro_antenna_skip} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] $net
    }
  }
  set out [open $file w]
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set geometry [lindex [$iterm getGeometries] 0]
      if {$geometry eq ""} {
        error "macro antennas: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set box [$iterm getBBox]
      puts $out [join [list $name [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$iterm getIoType] [expr {[[$inst getMaster] isBlock] ? 1 : 0}] [[lindex $geometry 0] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    if {!$::macro_antenna_ports} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      set shapes 0
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $out [join [list $name PIN [$bterm getName] PORT INPUT 0 [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          incr shapes
        }
      }
      if {!$shapes} {
        error "macro antennas: no shape for port [$bterm getName]"
      }
    }
  }
  close $out
  return [list [dict size $nets] $ports]
}

# room for a diode beside a gate
# Near the lane's inputs the rows are full, and the legaliser alone puts a
# diode placed at its gate tens of um away. The diode therefore goes on the
# site grid in the gate's row or within two rows of it, with at most
# diode_beside between the two cells (the gap along the row plus the rows
# between, in DBU), and the cells between it and the nearest free sites in
# its row are pushed aside, by at most
# diode_room_reach in all. Cells that drive a clock net (the tree's buffers
# and gates), cells that are not PLACED, macros and hard placement
# blockages are not moved; a flop may move, and its wires are routed again.
# The place whose displacement plus distance is least is taken. Returns
# {x y displacement moved_cells distance}, or {} when there is no such
# place.
set diode_room_reach 10000
set diode_beside 8000
set diode_room_window 100000

# cells and hard blockages by row, {y {inst or {xMin xMax} ...}}, and the
# row segments, {y {{xMin xMax site_width} ...}}
proc diode_room_index {block} {
  global diode_room_cells diode_room_rows
  set diode_room_rows {}
  set heights {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend diode_room_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    dict set heights [$box yMin] [$box yMax]
  }
  set diode_room_cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict for {y top} $heights {
      if {[$box yMin] < $top && [$box yMax] > $y} {
        dict lappend diode_room_cells $y $inst
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    dict for {y top} $heights {
      if {[$box yMin] < $top && [$box yMax] > $y} {
        dict lappend diode_room_cells $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc diode_room_movable {inst} {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# the items of the row at y that overlap [x1, x2): {xMin xMax inst movable}
proc diode_room_items {y x1 x2} {
  global diode_room_cells
  set items {}
  if {![dict exists $diode_room_cells $y]} {
    return {}
  }
  foreach item [dict get $diode_room_cells $y] {
    if {[llength $item] == 2} {
      lassign $item xmin xmax
      set inst ""
      set movable 0
    } else {
      set inst $item
      set box [$inst getBBox]
      set xmin [$box xMin]
      set xmax [$box xMax]
      if {$xmax <= $x1 || $xmin >= $x2} continue
      set movable [diode_room_movable $inst]
    }
    if {$xmax <= $x1 || $xmin >= $x2} continue
    lappend items [list $xmin $xmax $inst $movable]
  }
  return $items
}

# the moves that clear [x, x + width) of the items within [x1, x2):
# {displacement {{inst new_xMin} ...}}, or {} when a cell that stays or the
# end of the segment is in the way
proc diode_room_moves {items x width x1 x2} {
  set west {}
  set east {}
  foreach item $items {
    lassign $item xmin xmax
    if {$xmin + $xmax < 2 * $x + $width} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  set moves {}
  set displacement 0
  set limit $x
  foreach item [lsort -integer -decreasing -index 1 $west] {
    lassign $item xmin xmax inst movable
    if {$xmax <= $limit} break
    set shift [expr {$xmax - $limit}]
    if {!$movable || $xmin - $shift < $x1} {
      return {}
    }
    lappend moves [list $inst [expr {$xmin - $shift}]]
    incr displacement $shift
    set limit [expr {$xmin - $shift}]
  }
  set limit [expr {$x + $width}]
  foreach item [lsort -integer -increasing -index 0 $east] {
    lassign $item xmin xmax inst movable
    if {$xmin >= $limit} break
    set shift [expr {$limit - $xmin}]
    if {!$movable || $xmax + $shift > $x2} {
      return {}
    }
    lappend moves [list $inst [expr {$xmin + $shift}]]
    incr displacement $shift
    set limit [expr {$xmax + $shift}]
  }
  return [list $displacement $moves]
}

proc diode_room {gate width} {
  global diode_room_rows diode_room_reach diode_room_window
  set box [$gate getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set best {}
  foreach rows_away {0 1 -1 2 -2} {
    set y [expr {[$box yMin] + $rows_away * $height}]
    if {![dict exists $diode_room_rows $y]} continue
    set dy [expr {abs($rows_away) * $height}]
    foreach segment [dict get $diode_room_rows $y] {
      lassign $segment x1 x2 site
      set from [expr {max($x1, [$box xMin] - $::diode_beside - $width)}]
      set from [expr {$x1 + (($from - $x1 + $site - 1) / $site) * $site}]
      set to [expr {min($x2 - $width, [$box xMax] + $::diode_beside)}]
      if {$from > $to} continue
      # cells that a push may reach; a push past the window fails
      set window_lo [expr {$from - $diode_room_window}]
      set window_hi [expr {$to + $width + $diode_room_window}]
      set items [diode_room_items $y $window_lo $window_hi]
      for {set x $from} {$x <= $to} {incr x $site} {
        if {$rows_away == 0 && $x < [$box xMax] && $x + $width > [$box xMin]} continue
        set gap [expr {max(0, max([$box xMin] - $x - $width, $x - [$box xMax]))}]
        set distance [expr {$gap + $dy}]
        if {$distance > $::diode_beside} continue
        set found [diode_room_moves $items $x $width [expr {max($x1, $window_lo)}] [expr {min($x2, $window_hi)}]]
        if {$found eq ""} continue
        lassign $found displacement moves
        if {$displacement > $diode_room_reach} continue
        set cost [expr {$displacement + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $displacement $moves $distance]
        }
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best cost x y displacement moves distance
  foreach move $moves {
    lassign $move inst new_x
    lassign [$inst getLocation] old_x old_y
    # the location is the origin, which for a flipped cell is not its box's corner
    $inst setLocation [expr {$old_x + $new_x - [[$inst getBBox] xMin]}] $old_y
  }
  return [list $x $y $displacement [llength $moves] $distance]
}

# a diode of master on net, placed by diode_room beside the gate inst
# Where there is no room at diode_beside and diode_room_reach, the next
# pair of diode_room_ladder is tried.
set diode_room_ladder {8000 10000 8000 20000 12000 30000}

proc place_beside_diode {block master inst net name} {
  global diode_room_cells diode_room_reach diode_beside diode_room_ladder
  if {![info exists diode_room_cells]} {
    diode_room_index $block
  }
  set place {}
  foreach {beside reach} $diode_room_ladder {
    set diode_beside $beside
    set diode_room_reach $reach
    set place [diode_room $inst [$master getWidth]]
    if {$place ne ""} break
  }
  if {$place eq ""} {
    error "macro antennas: no room for a diode within [expr {$diode_beside / 1000.0}] um of [$inst getName]\
      with [expr {$diode_room_reach / 1000.0}] um of displacement"
  }
  lassign $place x y displacement moved distance
  set diode [place_diode $block $master $net $x $y $name]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      $diode setOrient [$row getOrient]
    }
  }
  dict lappend diode_room_cells $y $diode
  puts "macro antennas: diode [expr {$distance / 1000.0}] um from [$inst getName] at ([expr {$x / 1000.0}],\
    [expr {$y / 1000.0}]), $moved cells moved by [expr {$displacement / 1000.0}] um in all"
}

# pins over the limit: a list of {instance pin net layer ratio}
proc macro_pins_over {tag} {
  global build root platform macro_antenna_limit diode_master_name
  set block [ord::get_db_block]
  write_def $build/macro_antenna_$tag.def
  lassign [write_macro_pin_table $block $build/macro_antenna_$tag.pins] count ports
  set lefs [list --lef $platform/lef/sg13g2_stdcell.lef]
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::macro_antenna_skip} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  foreach master [lsort -unique $masters] {
    set found [glob -nocomplain $platform/lef/$master.lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/*/lef/$master.lef]
    if {![llength $found]} {
      error "macro antennas: no LEF for $master"
    }
    lappend lefs --lef [lindex $found 0]
  }
  set result [exec python3 $root/flow/scripts/macro_pin_antennas.py --def $build/macro_antenna_$tag.def \
    --pins $build/macro_antenna_$tag.pins --tech-lef $platform/lef/sg13g2_tech.lef {*}$lefs \
    --limit $macro_antenna_limit --diode $diode_master_name]
  set pins {}
  foreach line [split $result \n] {
    if {[string trim $line] ne ""} {
      lappend pins [string trim $line]
    }
  }
  puts "macro antennas ($tag): $count nets into macro inputs or from $ports judged input ports,\
    [llength $pins] pins over $macro_antenna_limit or reaching a port without a diode"
  foreach pin $pins {
    puts "  $pin"
  }
  return $pins
}

if {[info exists ::env(PPP_MACRO_ANTENNA_CHECK)]} {
  eco_load $::env(PPP_MACRO_ANTENNA_CHECK)
  set left [macro_pins_over routed]
  if {[llength $left]} {
    error "macro antennas: [llength $left] pins left over $macro_antenna_limit or reaching a port without a diode after routing"
  }
  exit 0
}

set antenna_input [expr {[info exists ::env(PPP_ANTENNA_INPUT)] ? $::env(PPP_ANTENNA_INPUT) : "5_6_eco3.odb"}]
eco_load $antenna_input
write_snapshot $build/macro_antenna_snapshot.tcl
read_snapshot $build/macro_antenna_snapshot.tcl
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_master_name]
if {$diode_master eq "NULL"} {
  error "macro antennas: no master $diode_master_name"
}
set count 0
set placed 0
# a later round finds the diodes of the rounds before it
proc free_name {block prefix} {
  upvar count count
  while {[$block findInst $prefix$count] ne "NULL"} {
    incr count
  }
  return $prefix$count
}
foreach entry [macro_pins_over placed] {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro antennas: no pin $inst_name/$pin_name"
  }
  if {![[$inst getMaster] isBlock]} {
    # a gate behind an input port: right beside the gate
    place_beside_diode $block $diode_master $inst [$iterm getNet] [free_name $block port_antenna_diode_]
    incr placed
    continue
  }
  # beside the pin, just outside the macro's nearest edge
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edges [list \
    [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $macro_antenna_offset}] $y] \
    [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $macro_antenna_offset}] $y] \
    [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $macro_antenna_offset}]] \
    [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $macro_antenna_offset}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  place_diode $block $diode_master [$iterm getNet] $x $y [free_name $block macro_antenna_diode_]
  incr placed
}
puts "macro antennas: $placed diodes placed"
legalise
save_stage $macro_antenna_placed
