source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_2_floorplan_macro.odb

place_level_pins

save_stage 2_3_floorplan_pins.odb
