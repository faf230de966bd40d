set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc microns {value} {
  expr {$value / 1000.0}
}

proc box_list {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc json_list {values} {
  return "\[[join $values {, }]\]"
}

proc json_string {value} {
  return "\"$value\""
}

# timing
set timing {}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    lappend timing [format {"%s_%s": {"wns_ns": %.3f, "tns_ns": %.3f}} $corner $side \
      [expr {min($worst, 0.0)}] $total]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/3_place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/3_place_hold.txt
check_setup -verbose > $reports/3_place_check_setup.txt

# Scan data inputs stay open until the chains are stitched, and are counted
# apart from other unconstrained endpoints.
set open_scan_inputs 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    incr open_scan_inputs
  }
}
set listed 0
set listed_scan 0
foreach line [split [exec cat $reports/3_place_check_setup.txt] \n] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
  incr listed
  if {[string match */SCD $endpoint]} {
    incr listed_scan
  }
}
set unconstrained [expr {$listed - min($listed_scan, $open_scan_inputs)}]

# cells
set cell_count 0
set cell_area 0.0
set flops 0
set scan_flops 0
set buffers 0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      set halo_values {}
    } else {
      set halo_values [box_list $halo]
    }
    set pins_x 0.0
    set pins_y 0.0
    set pin_count 0
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
      set pin_box [$pin getBBox]
      set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set pins_y [expr {$pins_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pin_count
    }
    set pins_x [expr {$pins_x / $pin_count}]
    set pins_y [expr {$pins_y / $pin_count}]
    set distances [dict create \
      west [expr {$pins_x - [$box xMin]}] east [expr {[$box xMax] - $pins_x}] \
      south [expr {$pins_y - [$box yMin]}] north [expr {[$box yMax] - $pins_y}]]
    set pin_edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    lappend macros [format {{"name": "%s", "master": "%s", "orientation": "%s", "status": "%s", "bbox": %s, "halo": %s, "pin_edge": "%s"}} \
      [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] \
      [json_list [box_list $box]] [json_list $halo_values] $pin_edge]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match sg13g2_decap* [$master getName]] || [string match sg13g2_fill* [$master getName]]} continue
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  # A scan flop has a scan data input. The top's clock gate
  # (sg13g2_slgcp_1) has a scan enable but no scan data, and was counted as
  # the one scan flop on no chain until release-11.
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    incr flops
  }
  if {[string match sg13g2_buf* [$master getName]]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set planned_area [expr {$cell_area * (1.0 + $decap_share + $spare_share)}]
set utilisation [expr {($planned_area + $macro_area) / $core_area}]

# scan chains
# A chain is followed from its scan_in port through the SCD pins. Before
# stitching no SCD pin has a net and no chain is reported.
set chains {}
set stitched 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched} {
  foreach port [$block getBTerms] {
    if {![string match scan_in* [$port getName]]} continue
    set length 0
    set net [$port getNet]
    set seen {}
    while {$net ne "NULL" && [$net getName] ni $seen} {
      lappend seen [$net getName]
      set next "NULL"
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "SCD"} {
          set next [$load getInst]
          break
        }
      }
      # A Q net also feeds functional buffers, so a buffer is followed only
      # where it leads on to a scan input or a scan output.
      if {$next eq "NULL"} {
        foreach load [$net getITerms] {
          if {![string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} continue
          if {[[$load getMTerm] getName] ne "A"} continue
          set buffered [[[$load getInst] findITerm X] getNet]
          if {$buffered eq "NULL"} continue
          set leads 0
          foreach further [$buffered getITerms] {
            if {[[$further getMTerm] getName] eq "SCD" || [string match sg13g2_buf* [[[$further getInst] getMaster] getName]]} {
              set leads 1
            }
          }
          foreach further [$buffered getBTerms] {
            if {[string match scan_out* [$further getName]]} {
              set leads 1
            }
          }
          if {$leads} {
            set next [$load getInst]
            break
          }
        }
      }
      if {$next eq "NULL"} break
      if {[$next findITerm SCD] ne "NULL"} {
        incr length
        set output [$next findITerm Q]
      } else {
        set output [$next findITerm X]
      }
      set net [$output getNet]
    }
    lappend chains [format {{"port": "%s", "flops": %d}} [$port getName] $length]
  }
}

# pins
set pins {}
set die [$block getDieArea]
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      lappend pins [format {{"name": "%s", "side": "%s", "layer": "%s", "x": %.3f, "y": %.3f}} \
        [$port getName] $side [[$box getTechLayer] getName] [microns $x] [microns $y]]
    }
  }
}

# tracks and macro pins
# A pin is on track when its centre lies on a track of its own layer in the
# layer's routing direction.
set tracks {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set origins [$grid getGridY]
  } else {
    set origins [$grid getGridX]
  }
  set pitch [expr {[llength $origins] > 1 ? [lindex $origins 1] - [lindex $origins 0] : 0}]
  lappend tracks [format {"%s": {"direction": "%s", "offset": %.3f, "pitch": %.3f}} \
    [$layer getName] [string tolower [$layer getDirection]] [microns [lindex $origins 0]] [microns $pitch]]
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set geometry [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
    set pin_box [$pin getBBox]
    lappend macro_pins [format {{"macro": "%s", "master": "%s", "pin": "%s", "layer": "%s", "x": %.3f, "y": %.3f}} \
      [$inst getName] [[$inst getMaster] getName] [[$pin getMTerm] getName] [[$geometry getTechLayer] getName] \
      [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  }
}

# supplies
set supplies {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set open_pins 0
  set type [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] eq $type && [$pin getNet] eq "NULL"} {
        incr open_pins
      }
    }
  }
  set grid_clean [expr {![catch {check_power_grid -net $net_name}]}]
  lappend supplies [format {"%s": {"wire_layers": %s, "pin_layers": %s, "open_pins": %d, "grid_connected": %s}} \
    $net_name [json_list [lmap layer [dict keys $layers] {json_string $layer}]] \
    [json_list [lmap layer [dict keys $pin_layers] {json_string $layer}]] $open_pins \
    [expr {$grid_clean ? "true" : "false"}]]
}

set placement_clean [expr {![catch {check_placement}]}]

set json [open $build/floorplan.json w]
puts $json "\{"
puts $json "  \"level\": \"$level\","
puts $json "  \"stage\": \"place\","
puts $json "  \"die\": [json_list [box_list $die]],"
puts $json "  \"core\": [json_list [box_list $core]],"
puts $json [format {  "cells": {"count": %d, "area_um2": %.1f, "flops": %d, "scan_flops": %d, "buffers": %d},} \
  $cell_count $cell_area $flops $scan_flops $buffers]
puts $json [format {  "planned": {"decap_share": %s, "spare_share": %s, "area_um2": %.1f},} \
  $decap_share $spare_share $planned_area]
puts $json [format {  "macro_area_um2": %.1f,} $macro_area]
puts $json [format {  "utilisation": %.4f,} $utilisation]
puts $json "  \"placement_clean\": [expr {$placement_clean ? "true" : "false"}],"
puts $json "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $json "  \"pins\": \[\n    [join $pins ",\n    "]\n  \],"
puts $json "  \"tracks\": \{[join $tracks {, }]\},"
puts $json "  \"macro_pins\": \[\n    [join $macro_pins ",\n    "]\n  \],"
puts $json "  \"supplies\": \{[join $supplies {, }]\},"
puts $json "  \"scan\": {\"stitched_inputs\": $stitched, \"chains\": [json_list $chains]},"
puts $json "  \"routing\": {\"min_signal_layer\": \"$min_signal_layer\", \"max_signal_layer\": \"$max_signal_layer\"},"
puts $json [format {  "unconstrained_endpoints": %d, "open_scan_inputs": %d,} $unconstrained $open_scan_inputs]
puts $json "  \"timing\": \{[join $timing {, }]\}"
puts $json "\}"
close $json

puts [format "placed: %d cells, %.0f um2, %d flops, %d scan flops, utilisation %.1f%%" \
  $cell_count $cell_area $flops $scan_flops [expr {100.0 * $utilisation}]]
puts "timing: [join $timing {, }]"
puts "unconstrained endpoints $unconstrained, open scan inputs $open_scan_inputs"
