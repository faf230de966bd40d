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
set logic_area [cell_area]
puts [format "cell area before decap and spares: %.0f um2" $logic_area]

# spare groups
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
set unit_area 0.0
foreach unit $spare_units {
  foreach name $unit {
    set master [$db findMaster $name]
    set unit_area [expr {$unit_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set units_per_group [expr {int(ceil($spare_share * $logic_area / ([llength $group_sites] * $unit_area)))}]
puts "spare groups: [llength $group_sites], $units_per_group of each unit"

# Every unit has its own tie cell, which drives at most eight inputs. The
# cells and their tie nets are dont_touch, so that repair leaves them alone.
set spares {}
set spare_count 0
set group_index 0
foreach site $group_sites {
  lassign $site x y
  for {set copy 0} {$copy < $units_per_group} {incr copy} {
    foreach unit $spare_units {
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
  }
  incr group_index
}
detailed_placement
connect_supplies
foreach inst $spares {
  $inst setDoNotTouch 1
}
puts [format "spare cells: %d in %d groups, %.0f um2" $spare_count $group_index [expr {[cell_area] - $logic_area}]]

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
