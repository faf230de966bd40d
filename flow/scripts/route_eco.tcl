set ::clock_tree_built 1
if {$::env(PPP_LEVEL) eq "jinjar_ppp"} {
  source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
} else {
  source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
}
load_stage 5_2_route.odb
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# state before repair
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin

# legalise new and resized cells only
set locked {}
foreach inst [$block getInsts] {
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

# nets to reroute
# The detailed router keeps every existing wire, so the wires of nets whose
# pins changed or moved are taken off first.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      dict set changed [[$pin getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
# The router joins off-grid macro pins and ports with diagonal jogs, which it
# then refuses to read back (DRT-1010), so those nets are routed again too.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
      dict set changed [[$pin getNet] getName] 1
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getNet] ne "NULL" && ![[$port getNet] isSpecial]} {
    dict set changed [[$port getNet] getName] 1
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $changed] nets changed, $destroyed wires taken off"
global_route -end_incremental
connect_supplies

# route
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/eco_antennas.log
connect_supplies
save_stage 5_3_eco.odb

# reports
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
