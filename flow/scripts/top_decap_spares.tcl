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
# The gates inside the lane behind its inputs have diodes of their own, put
# there by the lane's decap and spare stage (diodes.tcl).
source $::env(PROJECT_ROOT)/flow/scripts/diodes.tcl
set diode_master [$db findMaster $antenna_diode]
set diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ppp_lane"} continue
  set lane_box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      set x [expr {[$box xMin] > [$lane_box xMin] + 1000 ? [$lane_box xMax] + 1000 : [$lane_box xMin] - 1000 - [$diode_master getWidth]}]
      place_diode $block $diode_master $net $x [$box yMin] lane_antenna_$diode_count
      incr diode_count
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        place_diode $block $diode_master $net $x $y lane_antenna_$diode_count
        incr diode_count
      }
    }
  }
}

# fifo input diodes
# The FIFO macros' input gates are joined to their drivers through Metal3 and
# above, so a diode beside each input pin protects them while the lower
# layers are etched. The clock pins have none, to keep the tree's loads.
set fifo_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  set fifo_box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL" || ![$pin isInputSignal]} continue
    if {[string match *CLK [[$pin getMTerm] getName]]} continue
    set x [expr {[$fifo_box xMin] - 1000 - [$diode_master getWidth]}]
    place_diode $block $diode_master $net $x [[$pin getBBox] yMin] fifo_antenna_$fifo_diodes
    incr fifo_diodes
  }
}
detailed_placement
connect_supplies
puts "lane boundary diodes: $diode_count, FIFO input diodes: $fifo_diodes"

# spare groups
source $::env(PROJECT_ROOT)/flow/scripts/spares.tcl
set area_before_spares [cell_area]
lassign [insert_spares $logic_area $spare_share $spare_growth $spare_reach $spare_units] spare_count group_count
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
