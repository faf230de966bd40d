# timing repair after global placement, for both levels
# Setup repair can string long chains of rebuffer cells on a side path and
# then fail on it. The chains are removed and repair runs again without
# buffering. An empty list would make remove_buffers strip every buffer.
proc place_repair {setup_margin} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

  set chained {}
  foreach inst [get_cells -quiet -hierarchical *rebuffer*] {
    set name [get_full_name $inst]
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction==output"] {
      if {[string match *rebuffer* [get_full_name $driver]]} {
        lappend chained $name
        break
      }
    }
  }
  puts "chained rebuffer cells: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -sequence "unbuffer,sizeup,swap"
}
