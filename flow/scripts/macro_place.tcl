source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro instance matches $name"
}

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

if {$level eq "ppp_lane"} {
  # sram column
  # The macros stand in a column on the west edge of the core, in facing
  # pairs. R0 puts the pins on the south edge and MX on the north edge, so
  # each pair shares one channel and the backs of the pairs meet.
  set x [expr {[$core xMin] / 1000.0}]
  set top [expr {[$core yMax] / 1000.0}]
  set core_bottom [expr {[$core yMin] / 1000.0}]
  foreach name $macro_order orientation $macro_orientations {
    set inst [find_macro $name]
    set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    set y [expr {$core_bottom + [snap [expr {$top - $height - $core_bottom}] 3.78]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {$orientation eq "R0"} {
      set top [expr {$y - $macro_channel}]
    } else {
      set top [expr {$y - $macro_back_gap}]
    }
  }

  # below the column
  # Logic below the column reaches the channel above u_acc_c only round the
  # column's east end. On the outline of the specification the placer put
  # enough there that 78 nets crossed u_acc_c (33 in release-9), and the
  # east end of the column overflowed in global routing (331 against 24),
  # so the area is kept free of cells.
  set column_bottom [expr {[[[find_macro [lindex $macro_order end]] getBBox] yMin] / 1000.0 - $macro_halo}]
  set column_east [expr {[[[find_macro [lindex $macro_order end]] getBBox] xMax] / 1000.0 + $macro_halo}]
  if {$column_bottom > $core_bottom} {
    odb::dbBlockage_create $block [$core xMin] [$core yMin] \
      [expr {round($column_east * 1000)}] [expr {round($column_bottom * 1000)}]
    puts [format "no cells below the column: %.2f x %.2f um" [expr {$column_east - [$core xMin] / 1000.0}] [expr {$column_bottom - $core_bottom}]]
  }
} else {
  # lanes
  # The lanes stand two by two about the spine, mirrored so that all four
  # port regions meet at the centre of the die.
  set lane_width [expr {[[[ord::get_db] findMaster ppp_lane] getWidth] / 1000.0}]
  set lane_height [expr {[[[ord::get_db] findMaster ppp_lane] getHeight] / 1000.0}]
  set die_width [expr {[$die xMax] / 1000.0}]
  set die_height [expr {[$die yMax] / 1000.0}]
  set west_x [snap $margin_west 0.48]
  set east_x [snap [expr {$die_width - $margin_east - $lane_width}] 0.48]
  # The origins lie on the 0.48 um and 0.42 um track grids, and the lane spans
  # whole tracks, so every copy has its pins on the top's tracks. The north
  # pair ends inside the core.
  set core_top [expr {[$core yMax] / 1000.0}]
  set south_y [snap [expr {($die_height - $lane_channel) / 2.0 - $lane_height}] 0.42]
  set north_y [snap [expr {min(($die_height + $lane_channel) / 2.0, $core_top - $lane_height)}] 0.42]
  place_macro -macro_name u_lane0 -location [list $west_x $north_y] -orientation R0 -exact
  place_macro -macro_name u_lane1 -location [list $west_x $south_y] -orientation MX -exact
  place_macro -macro_name u_lane2 -location [list $east_x $north_y] -orientation MY -exact
  place_macro -macro_name u_lane3 -location [list $east_x $south_y] -orientation R180 -exact

  # margins
  # Soft blockages keep the placer's cells out of the west and east margins
  # and channels, so that the input stage and the record port stand in the
  # spine and are clocked there. Through the 40 um channels a clock branch
  # detoured round the congested mouths (top-grt-2). Repair buffers on the
  # long port nets may still be legalised inside the blockages.
  set spine_west [expr {$west_x + $lane_width}]
  foreach {x1 x2} [list 0.0 $spine_west $east_x $die_width] {
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * 1000)}] [$die yMin] [expr {round($x2 * 1000)}] [$die yMax]]
    $blockage setSoft
  }

  # fifo macros
  # Both are turned so that the pins face west into the spine, with their
  # backs to the east lanes, one north and one south of the hub.
  set fifo_x [snap [expr {$east_x - $fifo_gap - [[[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getHeight] / 1000.0}] 0.48]
  set centre [expr {$die_height / 2.0}]
  set fifo_length [expr {[[[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getWidth] / 1000.0}]
  set fifo_north_y [snap [expr {$centre + $hub_half_height}] 3.78]
  set fifo_south_y [snap [expr {$centre - $hub_half_height - $fifo_length}] 3.78]
  place_macro -macro_name [[find_macro $fifo_north] getName] -location [list $fifo_x $fifo_north_y] -orientation R270 -exact
  place_macro -macro_name [[find_macro $fifo_south] getName] -location [list $fifo_x $fifo_south_y] -orientation R270 -exact

  # Turned, the FIFO macros' Metal2 pins share one column 0.13 um in from the
  # west edge. The macros move west until that column is on a Metal2 track.
  foreach pin [[find_macro $fifo_north] getITerms] {
    if {[[$pin getMTerm] getSigType] eq "SIGNAL"} break
  }
  set shift [expr {round(fmod(([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0, 480))}]
  foreach name [list $fifo_north $fifo_south] {
    set inst [find_macro $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $shift}] $y
  }
}

# keep-outs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set halo [expr {int($macro_halo * 1000)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_2_floorplan_macro.odb
