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
save_stage 3_3_place_gp.odb

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Setup repair can string long chains of rebuffer cells on a side path and
# then fail on it. The chains are removed and repair runs again without
# buffering. An empty list would make remove_buffers strip every buffer.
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
save_stage 3_4_place_resized.odb

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement
save_stage 3_5_place_dp.odb

source $root/flow/scripts/report_place.tcl
