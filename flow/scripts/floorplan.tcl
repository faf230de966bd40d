source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_0_scan_replace.odb
set block [ord::get_db_block]

# tie cells
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tiehi/L_HI]

# areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# core and die
# Both outlines are fixed in the settings. The core takes whole sites and
# rows inside the margins, and any remainder goes to the east and north.
set site_width 0.48
set row_height 3.78
set core_width [expr {floor(($die_width - 2.0 * $core_margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2.0 * $core_margin_y) / $row_height + 1e-6) * $row_height}]
if {$level eq "ppp_lane"} {
  set used [expr {$cell_area * (1.0 + $decap_share + $spare_share) + $macro_area}]
  puts [format "utilisation %.1f%% with decap and spares" [expr {100.0 * $used / ($core_width * $core_height)}]]
} else {
  set lane [[ord::get_db] findMaster ppp_lane]
  set lane_width [expr {[$lane getWidth] / 1000.0}]
  set lane_height [expr {[$lane getHeight] / 1000.0}]
  set spine_width [expr {$die_width - 2.0 * $lane_width - $margin_west - $margin_east}]
  puts [format "lane %.2f x %.2f um, spine %.2f um" $lane_width $lane_height $spine_width]
}
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks
# Metal1 to Metal5 tracks follow the cell grid, not the platform's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage 2_1_floorplan.odb
