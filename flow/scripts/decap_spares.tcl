set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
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
# input gate diodes
# The top's wires join the lane's inputs at their pins, on Metal3 or Metal5,
# so no diode at the top protects a gate inside the lane while the layers
# below the pin are etched. The kit's antenna deck, changed to count a diode
# only where the layers up to the one checked join it, found five lane input
# gates over the ratio of 200 in the top's GDS of release-7, 66 to 76 um
# inside the lane (the input buffers lie up to 216 um from their pins). Each
# gate behind an input port gets a diode beside it (diodes.tcl).
source $::env(PROJECT_ROOT)/flow/scripts/diodes.tcl
set input_diodes [place_input_gate_diodes $block [$db findMaster $antenna_diode] input_antenna_]
detailed_placement
puts "input gate diodes: $input_diodes"

set logic_area [cell_area]
puts [format "cell area before decap and spares: %.0f um2" $logic_area]

# spare groups
source $::env(PROJECT_ROOT)/flow/scripts/spares.tcl
set area_before_spares [cell_area]
lassign [insert_spares $logic_area $spare_share $spare_growth $spare_reach $spare_units] spare_count group_count
set spare_area [expr {[cell_area] - $area_before_spares}]
puts [format "spare cells: %d in %d groups, %.0f um2, %.2f%% of the cell area" $spare_count $group_count $spare_area [expr {100.0 * $spare_area / $logic_area}]]

# decap
# insert_decap fills to a total capacitance. Each cell is given its area in
# place of its capacitance, so the target reads as the planned decap area.
set decap_cells {}
foreach name $decap_masters {
  set master [$db findMaster $name]
  lappend decap_cells $name [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}
estimate_parasitics -placement
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap [expr {$decap_share * $logic_area}] -cells $decap_cells
connect_supplies
set decap_area [cell_area sg13g2_decap*]
puts [format "decap: %.0f um2, %.1f%% of the cell area" $decap_area [expr {100.0 * $decap_area / $logic_area}]]
save_stage 5_0_decap_spares.odb
