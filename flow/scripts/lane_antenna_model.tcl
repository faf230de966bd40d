# lane pin gates
# The lane's abstract has no antenna figures, so the router's antenna check
# sees no gate behind a lane input. The kit's deck with diodes counted only
# below each layer found top wires of up to 800 times the gate area on
# Metal3 at lane 1's spine edge, where the diode beside the pin was joined
# through Metal4. Each lane input is given the gate area that its net reaches
# inside the lane and the net's wire area there, layer by layer, from
# lane_pin_antennas.tcl (written by lane_pin_antennas.py from the routed
# lane). The figures are kept in the database with the lane's master, so a
# pin that already has them is left as it is. Returns the number of pins
# given their figures and the number found with them.
proc annotate_lane_pins {figures_file} {
  source $figures_file
  set lane_master [[ord::get_db] findMaster ppp_lane]
  if {$lane_master eq "NULL"} {
    error "lane pin antennas: no master ppp_lane"
  }
  set tech [ord::get_db_tech]
  set annotated 0
  set present 0
  dict for {pin figures} $lane_pin_antennas {
    lassign $figures gate_area wire_areas
    set mterm [$lane_master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "lane pin antennas: the lane has no pin $pin"
    }
    if {[$mterm hasDefaultAntennaModel]} {
      incr present
      continue
    }
    $mterm createDefaultAntennaModel
    [$mterm getDefaultAntennaModel] addGateAreaEntry $gate_area
    dict for {layer_name area} $wire_areas {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "lane pin antennas: no layer $layer_name"
      }
      $mterm addPartialMetalAreaEntry $area $layer
    }
    incr annotated
  }
  puts "lane pin antennas: gate area given to $annotated lane pins, $present had it already"
  return [list $annotated $present]
}
