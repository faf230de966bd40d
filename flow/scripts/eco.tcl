set ::clock_tree_built 1
if {$::env(PPP_LEVEL) eq "jinjar_ppp"} {
  source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
} else {
  source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
}
source $::env(PROJECT_ROOT)/flow/scripts/extract.tcl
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
