set level $::env(PPP_LEVEL)
set root $::env(PROJECT_ROOT)
set platform $::env(PLATFORM_DIR)
set build $root/build/flow/$level
source $root/flow/$level/settings.tcl

# views by corner
# The SRAM views come from the PDK, because the platform's copies give the
# read data pins a maximum capacitance of 6.4e-14 pF.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_suffix {slow 1p08V_125C fast 1p32V_m40C typ 1p20V_25C}
set sram_suffix {slow 1p08V_125C fast 1p32V_m55C typ 1p20V_25C}
if {[info exists ::env(PPP_CORNER)]} {
  set corners [list $::env(PPP_CORNER)]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get $corner_suffix $corner]
  set macro_suffix [dict get $sram_suffix $corner]
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${corner}_$suffix.lib
  if {$level eq "ppp_lane"} {
    read_liberty -corner $corner $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_${corner}_$macro_suffix.lib
  } else {
    read_liberty -corner $corner $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_${corner}_$macro_suffix.lib
    read_liberty -corner $corner $root/build/flow/ppp_lane/ppp_lane_$corner.lib
  }
}

proc load_stage {database} {
  global build root level platform
  read_db $build/$database
  read_sdc $root/constraints/$level.sdc
  source $platform/setRC.tcl
}

proc save_stage {database} {
  global build
  write_db $build/$database
}

# Pins are placed once on the empty floorplan and again after a first
# global placement, always inside the regions below.
proc place_level_pins {} {
  global level pin_layers pin_span pin_min_distance pin_side
  set block [ord::get_db_block]
  set die_height [expr {[[$block getDieArea] yMax] / 1000.0}]
  set die_width [expr {[[$block getDieArea] xMax] / 1000.0}]
  if {$level eq "ppp_lane"} {
    set low 10.0
    set edge [dict get {east right west left} $pin_side]
    set_io_pin_constraint -pin_names [get_ports *] -region $edge:$low-[expr {$low + $pin_span}]
    place_pins -hor_layers $pin_layers -ver_layers Metal2 -min_distance $pin_min_distance
    return
  }
  global pin_sides pin_span_west pin_span_east margin_west margin_east
  set lane [[ord::get_db] findMaster ppp_lane]
  set spine_west [expr {$margin_west + [$lane getWidth] / 1000.0}]
  set spine_east [expr {$die_width - $margin_east - [$lane getWidth] / 1000.0}]
  set centre_y [expr {$die_height / 2.0}]
  set regions [dict create \
    north top:$spine_west-$spine_east \
    south bottom:$spine_west-$spine_east \
    west left:[expr {$centre_y - $pin_span_west / 2.0}]-[expr {$centre_y + $pin_span_west / 2.0}] \
    east right:[expr {$centre_y - $pin_span_east / 2.0}]-[expr {$centre_y + $pin_span_east / 2.0}]]
  foreach {side patterns} $pin_sides {
    set_io_pin_constraint -pin_names [get_ports $patterns] -region [dict get $regions $side]
  }
  place_pins -hor_layers $pin_layers -ver_layers {Metal2 Metal4} -min_distance $pin_min_distance
}

# Cells that placement and repair add need their supply pins joined too.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}
