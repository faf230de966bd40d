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
save_stage 3_3_place_gp.odb

# repair (place_repair.tcl)
source $root/flow/scripts/place_repair.tcl
place_repair $setup_margin
save_stage 3_4_place_resized.odb

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement
save_stage 3_5_place_dp.odb

source $root/flow/scripts/report_place.tcl
