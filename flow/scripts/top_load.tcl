set level jinjar_ppp
set root $::env(PROJECT_ROOT)
set platform $::env(PLATFORM_DIR)
set build $root/build/flow/$level
source $root/flow/$level/settings.tcl

# lane views
# The routed lane's views are taken once they exist. Until then the views
# written from the lane's clock tree stage stand in, because the placed
# lane's views have no clock tree and would balance the top to none.
set lane_build $root/build/flow/ppp_lane
if {[file exists $lane_build/views/ppp_lane_slow.lib]} {
  set lane_views $lane_build/views
} elseif {[file exists $build/lane_views/ppp_lane_slow.lib]} {
  set lane_views $build/lane_views
} else {
  set lane_views $lane_build
}
puts "lane views: $lane_views"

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
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${corner}_[dict get $corner_suffix $corner].lib
  read_liberty -corner $corner $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_${corner}_[dict get $sram_suffix $corner].lib
  read_liberty -corner $corner $lane_views/ppp_lane_$corner.lib
}

# The lane's own insertion, which its view gives as the clock tree path of
# clk. The placed lane's view has none.
proc lane_insertion {corner} {
  global lane_views
  set file $lane_views/ppp_lane_$corner.lib
  set stream [open $file]
  set state pin
  while {[gets $stream line] >= 0} {
    switch $state {
      pin {if {[string match {*pin("clk")*} $line]} {set state arc}}
      arc {if {[string match {*max_clock_tree_path*} $line]} {set state value}}
      value {
        if {[regexp {values\("([-0-9.e]+)"\)} $line -> value]} {
          close $stream
          return $value
        }
      }
    }
  }
  close $stream
  error "no max_clock_tree_path on clk in $file"
}

proc load_stage {database} {
  global build root platform
  read_db $build/$database
  read_sdc $root/constraints/jinjar_ppp.sdc
  source $platform/setRC.tcl
}

proc save_stage {database} {
  global build
  write_db $build/$database
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}
