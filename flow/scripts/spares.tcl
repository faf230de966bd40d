# Spare-cell groups, shared by the lane's and the top's decap and spare
# stages.
#
# Group sites are picked by walking the flops and opening a group wherever
# no group lies within reach, so every flop ends up near one. The routed ECO
# passes add repair cells after this stage (2.2% of the cell area in the
# top's top-eco-7, 1.0% in the lane of release-3, where spares sized for the
# stage's own cell area ended at 1.983% of the final logic), so the spares are
# sized for 5% of growth. Units are counted one by one and dealt round the
# groups, so the share lands close to its target.
#
# Every unit has its own tie cell, which drives at most eight inputs. The
# cells and their tie nets are dont_touch, so that repair leaves them alone.
# The procedure returns the number of groups; the cells are placed and
# legalised.

set spare_growth 0.05

proc insert_spares {logic_area share growth reach_um units} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set group_sites {}
  set reach [expr {$reach_um * 1000}]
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
  set group_count [llength $group_sites]
  if {$group_count == 0} {
    error "spares: no scan flop to place a group by"
  }
  set unit_area 0.0
  foreach unit $units {
    foreach name $unit {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "spares: no master $name"
      }
      set unit_area [expr {$unit_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  set unit_area [expr {$unit_area / [llength $units]}]
  set target [expr {$share * (1.0 + $growth) * $logic_area}]
  set unit_count [expr {int(ceil($target / $unit_area))}]
  puts [format "spare groups: %d, %d units for %.0f um2" $group_count $unit_count $target]

  set spares {}
  set spare_count 0
  for {set unit_index 0} {$unit_index < $unit_count} {incr unit_index} {
    set group_index [expr {$unit_index % $group_count}]
    lassign [lindex $group_sites $group_index] x y
    set unit [lindex $units [expr {($unit_index / $group_count) % [llength $units]}]]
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
  return [list $spare_count $group_count]
}
