source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

proc cell_area {{masters *}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match $masters [$master getName]]} continue
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}
set logic_area [cell_area]
puts [format "cell area before decap and spares: %.0f um2" $logic_area]

# lane boundary antennas
# The lane's abstract has no antenna values, so a net across its edge can
# break the rule in the merged GDS while check_antennas passes. A diode is
# put beside every lane input pin and beside every gate that a lane drives.
set diode_master [$db findMaster $antenna_diode]
set diode_count 0
proc place_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master lane_antenna_$diode_count]
  incr diode_count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ppp_lane"} continue
  set lane_box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      set x [expr {[$box xMin] > [$lane_box xMin] + 1000 ? [$lane_box xMax] + 1000 : [$lane_box xMin] - 1000 - [$diode_master getWidth]}]
      place_diode $net $x [$box yMin]
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        place_diode $net $x $y
      }
    }
  }
}
detailed_placement
connect_supplies
puts "lane boundary diodes: $diode_count"

# spare groups
set area_before_spares [cell_area]
# Group sites are picked by walking the flops and opening a group wherever
# no group lies within reach, so every flop ends up near one.
set group_sites {}
set reach [expr {$spare_reach * 1000}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set covered 0
  foreach site $group_sites {
    if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend group_sites [list $x $y]
  }
}
# The routed ECO passes add repair cells after this stage (2.2% of the cell
# area in top-eco-7), so the spares are sized for 5% of growth. Units are
# counted one by one and dealt round the groups, so the share lands close to
# its target.
set unit_area 0.0
foreach unit $spare_units {
  foreach name $unit {
    set master [$db findMaster $name]
    set unit_area [expr {$unit_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set unit_area [expr {$unit_area / [llength $spare_units]}]
set spare_growth 0.05
set spare_target [expr {$spare_share * (1.0 + $spare_growth) * $logic_area}]
set unit_count [expr {int(ceil($spare_target / $unit_area))}]
set group_count [llength $group_sites]
puts [format "spare groups: %d, %d units for %.0f um2" $group_count $unit_count $spare_target]

# Every unit has its own tie cell, which drives at most eight inputs. The
# cells and their tie nets are dont_touch, so that repair leaves them alone.
set spares {}
set spare_count 0
for {set unit_index 0} {$unit_index < $unit_count} {incr unit_index} {
  set group_index [expr {$unit_index % $group_count}]
  lassign [lindex $group_sites $group_index] x y
  set unit [lindex $spare_units [expr {($unit_index / $group_count) % [llength $spare_units]}]]
  set tie ""
  foreach name $unit {
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group_index}_$spare_count]
    incr spare_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    if {$tie eq ""} {
      set tie_net [odb::dbNet_create $block [$inst getName]_low]
      [$inst findITerm L_LO] connect $tie_net
      set tie $inst
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $tie_net
      }
    }
  }
  $tie_net setDoNotTouch 1
}
detailed_placement
connect_supplies
foreach inst $spares {
  $inst setDoNotTouch 1
}
set spare_area [expr {[cell_area] - $area_before_spares}]
puts [format "spare cells: %d in %d groups, %.0f um2, %.2f%% of the cell area" $spare_count $group_count $spare_area [expr {100.0 * $spare_area / $logic_area}]]

# decap
# insert_decap fills to a total capacitance. Each cell is given its area in
# place of its capacitance, so the target reads as the planned decap area.
# It stops just short of the target, which is therefore raised by 1%.
set cell_area_before_decap [cell_area]
set decap_cells {}
foreach name $decap_masters {
  set master [$db findMaster $name]
  lappend decap_cells $name [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}
estimate_parasitics -placement
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap [expr {1.01 * $decap_share * $cell_area_before_decap}] -cells $decap_cells
connect_supplies
set decap_area [cell_area sg13g2_decap*]
puts [format "decap: %.0f um2, %.2f%% of the cell area" $decap_area [expr {100.0 * $decap_area / $cell_area_before_decap}]]
save_stage 5_0_decap_spares.odb
