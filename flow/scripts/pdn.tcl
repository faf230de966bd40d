source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_3_floorplan_pins.odb

# supplies
# IHP needs no tap cells, so the grid follows the pins directly.
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "ppp_lane"} {
  # core grid
  # The TopMetal1 straps are the lane's supply pins, which the top's
  # TopMetal2 straps run over.
  define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4.0}] -extend_to_core_ring
  add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

  # sram grid
  # The macros' supply pins run north to south on Metal4, so Metal5 straps
  # cross them and carry the supply up to the TopMetal1 straps.
  define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
    -halo $macro_halo -grid_over_boundary
  add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}]
  add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
  add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]
} else {
  source $root/flow/scripts/pdn_top.tcl
}

pdngen

save_stage 2_4_floorplan_pdn.odb
