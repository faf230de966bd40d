# The top's placement: the shared placement steps, with the input stage
# placed into its region in the west margin after global placement.
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_floorplan.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# placement without pins
global_placement -skip_io -density $place_density
save_stage 3_1_place_gp_skip_io.odb

# pins
place_level_pins
save_stage 3_2_place_iop.odb

# global placement
buffer_ports
global_placement -density $place_density -timing_driven -routability_driven

# input stage into its region in the west margin, ahead of repair
source $root/flow/scripts/top_input_region.tcl
place_input_stage

# tie cells beside the FIFO macros' pins
# The floorplan's tie repair puts one tie cell at each tied macro pin while
# the macros still lie unplaced at the origin. Global placement then put the
# FIFO macros' tie cells at their east edges, in the 8 um slit beside the
# east lanes, though the pins face west; legalisation pushed them out of the
# slit, up to 700 um from their pins (691 tie loads over 30 um in
# release-3b). A routed ECO then took one such net along 200 um of Metal2
# to the pin, over the antenna ratio, and the diodes put beside the pin only
# added wire. Each tie cell whose loads are all macro pins is set just
# outside its first pin, and legalisation keeps it there.
proc place_macro_ties {} {
  set block [ord::get_db_block]
  set moved 0
  set gap 1000
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set loads {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || ![$pin isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {$load ne $pin} {
          lappend loads $load
        }
      }
    }
    if {![llength $loads]} continue
    set all_macro 1
    foreach load $loads {
      if {![[[$load getInst] getMaster] isBlock]} {
        set all_macro 0
        break
      }
    }
    if {!$all_macro} continue
    set load [lindex $loads 0]
    set pin_box [$load getBBox]
    set macro_box [[$load getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [$master getWidth]
    set height [$master getHeight]
    set sides [list \
      [expr {[$pin_box xMin] - [$macro_box xMin]}] west \
      [expr {[$macro_box xMax] - [$pin_box xMax]}] east \
      [expr {[$pin_box yMin] - [$macro_box yMin]}] south \
      [expr {[$macro_box yMax] - [$pin_box yMax]}] north]
    set side [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
    switch $side {
      west  { set x [expr {[$macro_box xMin] - $gap - $width}]; set y [expr {$y - $height / 2}] }
      east  { set x [expr {[$macro_box xMax] + $gap}]; set y [expr {$y - $height / 2}] }
      south { set y [expr {[$macro_box yMin] - $gap - $height}]; set x [expr {$x - $width / 2}] }
      north { set y [expr {[$macro_box yMax] + $gap}]; set x [expr {$x - $width / 2}] }
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "tie cells beside their macro pins: $moved"
}
place_macro_ties
save_stage 3_3_place_gp.odb

# The legalised tie cells' distance to their farthest macro pin.
proc report_macro_ties {} {
  set farthest 0
  set name ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || ![$pin isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {$load eq $pin || ![[[$load getInst] getMaster] isBlock]} continue
        set box [$load getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance > $farthest} {
          set farthest $distance
          set name [$inst getName]
        }
      }
    }
  }
  puts [format "tie cells at macro pins: farthest %.1f um (%s)" [expr {$farthest / 1000.0}] $name]
}

# repair (place_repair.tcl)
source $root/flow/scripts/place_repair.tcl
place_repair $setup_margin
save_stage 3_4_place_resized.odb

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
report_macro_ties
connect_supplies
estimate_parasitics -placement
save_stage 3_5_place_dp.odb

source $root/flow/scripts/report_place.tcl
