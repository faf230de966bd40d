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
  # The platform's via values are a tenth of the kit's via definitions, which
  # extraction and sign-off use.
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
}

# Repair buffers can land over a lane or a FIFO macro, where no row is, up to
# 750 um from the nearest row. Each such cell is moved to the nearest row
# first, so that legalisation needs no long search. Detailed placement found
# no place within its own reach for 15 input-stage wire buffers otherwise
# (DPL-0036 in a rebuild).
proc snap_to_rows {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set rows [lmap row [$block getRows] {$row getBBox}]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set inside 0
    foreach box $macros {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} continue
    set best {}
    set best_distance 1e18
    foreach box $rows {
      set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set row_y [$box yMin]
      set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row_x $row_y]
      }
    }
    puts [format "snap_to_rows: %s from (%.1f, %.1f) by %.1f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_distance / 1000.0}]]
    $inst setLocation {*}$best
    incr moved
  }
  puts "snap_to_rows: $moved cells moved off the macros"
  return $moved
}

# Metal1 in the channels
# Metal1 carries top signals in the channels between the lanes only. The
# west channel carries about 171 nets over its 40 um on Metal3 and Metal5,
# which filled it: after routing, 40 input-stage nets took a way of about
# 3 mm round a lane, and the routed ECO's new nets did the same (setup
# -4.61 ns after the ECO in a rebuild). Elsewhere Metal1 keeps no capacity in
# the global route, so that the spine's cells keep their pins reachable.
proc metal1_channels {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "metal1_channels: no instance $name"
    }
    dict set box $name [$inst getBBox]
  }
  set low [expr {max([[dict get $box u_lane1] yMax], [[dict get $box u_lane3] yMax]) / 1000.0}]
  set high [expr {min([[dict get $box u_lane0] yMin], [[dict get $box u_lane2] yMin]) / 1000.0}]
  set west [expr {max([[dict get $box u_lane0] xMax], [[dict get $box u_lane1] xMax]) / 1000.0}]
  set east [expr {min([[dict get $box u_lane2] xMin], [[dict get $box u_lane3] xMin]) / 1000.0}]
  set width [expr {[$die xMax] / 1000.0}]
  set height [expr {[$die yMax] / 1000.0}]
  foreach region [list [list 0 0 $width $low] [list 0 $high $width $height] [list $west $low $east $high]] {
    set_global_routing_region_adjustment $region -layer Metal1 -adjustment 1.0
  }
  puts "metal1_channels: Metal1 open between y = $low and $high um, outside x = $west to $east um"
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
