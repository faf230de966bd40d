read_db $::env(CHECKLIST_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_pattern $::env(CHECKLIST_SPARES)

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc box_list {box} {
  format {[%s, %s, %s, %s]} [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc quoted {text} {
  format {"%s"} [string map {\\ \\\\ \" \\\"} $text]
}

# cell areas
set area [dict create standard 0.0 decap 0.0 spare 0.0 filler 0.0 macro 0.0]
set macros {}
set flops {}
set spares {}
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set area macro [expr {[dict get $area macro] + $size}]
    lappend macros [format {{"name": %s, "master": "%s", "orientation": "%s", "box": %s}} \
      [quoted [$inst getName]] $name [$inst getOrient] [box_list [$inst getBBox]]]
    continue
  }
  if {[string match sg13g2_fill* $name]} {
    dict set area filler [expr {[dict get $area filler] + $size}]
    continue
  }
  dict set area standard [expr {[dict get $area standard] + $size}]
  if {[string match sg13g2_decap* $name]} {
    dict set area decap [expr {[dict get $area decap] + $size}]
  }
  if {[string match $spare_pattern [$inst getName]]} {
    dict set area spare [expr {[dict get $area spare] + $size}]
    incr spare_cells
    if {![string match sg13g2_tie* $name]} {
      lappend spares $inst
    }
  } elseif {[regexp {^sg13g2_s?df} $name]} {
    lappend flops $inst
  }
}

# spare inputs
# A spare input counts as tied when its net is driven by a tie cell.
set untied {}
foreach inst $spares {
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal]} continue
    set net [$pin getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend untied [quoted [$inst getName]/[[$pin getMTerm] getName]]
    }
  }
}

# flop to nearest spare
set spare_points [lmap inst $spares {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set farthest -1.0
set farthest_flop ""
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e12
  foreach point $spare_points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_flop [$inst getName]
  }
}
if {![llength $flops] || ![llength $spare_points]} {
  set farthest_text null
} else {
  set farthest_text [um $farthest]
}

# supply pins by edge
set die [$block getDieArea]
set pin_records {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set edges {}
      if {[$box yMax] >= [$die yMax]} {
        lappend edges north
      }
      if {[$box yMin] <= [$die yMin]} {
        lappend edges south
      }
      if {[$box xMin] <= [$die xMin]} {
        lappend edges west
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend edges east
      }
      lappend pin_records [format {{"net": %s, "layer": "%s", "edges": [%s], "box": %s}} \
        [quoted [[$port getNet] getName]] [[$box getTechLayer] getName] \
        [join [lmap edge $edges {quoted $edge}] ", "] [box_list $box]]
    }
  }
}

# routed layers
# Signal and clock nets are read from their wires, supply nets from their
# special wires, and ports from their pins.
set signal_layers [dict create]
set supply_layers [dict create]
set routed_nets 0
set signal_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        dict incr supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict incr signal_layers [$layer getName]
    }
  }
}
set port_layers [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      dict incr port_layers [[$box getTechLayer] getName]
    }
  }
}

proc counts {values} {
  set entries {}
  dict for {key value} $values {
    lappend entries [format {"%s": %s} $key $value]
  }
  return "\{[join $entries {, }]\}"
}

# report
set out [open $::env(CHECKLIST_JSON) w]
puts $out "\{"
puts $out [format {  "database": %s, "block": %s,} [quoted $::env(CHECKLIST_DB)] [quoted [$block getName]]]
puts $out [format {  "die": %s, "core": %s,} [box_list $die] [box_list [$block getCoreArea]]]
puts $out [format {  "area": %s,} [counts $area]]
puts $out [format {  "spare_cells": %d, "untied_spare_inputs": [%s],} $spare_cells [join $untied {, }]]
puts $out [format {  "flops": %d, "farthest_flop_from_spare": %s, "farthest_flop": %s,} \
  [llength $flops] $farthest_text [quoted $farthest_flop]]
puts $out [format {  "macros": [%s],} [join $macros {, }]]
puts $out [format {  "supply_pins": [%s],} [join $pin_records {, }]]
puts $out [format {  "signal_nets": %d, "routed_nets": %d,} $signal_nets $routed_nets]
puts $out [format {  "signal_layers": %s, "supply_layers": %s, "port_layers": %s} \
  [counts $signal_layers] [counts $supply_layers] [counts $port_layers]]
puts $out "\}"
close $out
puts "checklist: figures of [$block getName] in $::env(CHECKLIST_JSON)"
