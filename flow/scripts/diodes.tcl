# Protection diodes at a block's edge.
#
# A net that crosses the lane's edge is routed in two parts: inside the lane
# from the pin to its gates, and at the top from the driver to the pin. The
# kit's antenna deck counts a diode for a gate wherever the diode joins the
# net, but while a metal layer is etched only a diode that the layers below
# it already join protects the gate. A diode beside a gate, joined through
# Metal1, protects it on every layer, whatever the router does on the far
# side of the edge.

# A diode of the given master beside (x, y), legalised later by
# detailed_placement, joined to the net.
proc place_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

# One diode beside each gate that an input port of the block drives, but
# not on the clock ports (their nets are the clock tree's root). Returns
# the number of diodes placed.
proc place_input_gate_diodes {block master prefix} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {![llength $clock_ports]} {
    error "input gate diodes: no clock port found in the constraints"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      place_diode $block $master $net $x $y $prefix$count
      incr count
    }
  }
  return $count
}
