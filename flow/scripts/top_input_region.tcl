# input stage region
#
# The input stage registers the four beamformer streams at the west edge and
# carries each sample through the west channel in two beats, which halves the
# channel's bus to 4 x 20 bits (architecture plan, Units and Floorplan). Its
# cells stand in a region of the west margin centred on the west pins, so
# that only the beats and one clock branch cross the west channel. With the
# input stage in the spine, the 144 raw stream nets crossed the channel, and
# after routing some went round a lane (top-signoff-4: setup -0.784 ns and one
# slew miss on two input-stage endpoints).
#
# The global placer cannot take the region as a fence: with the lanes on the
# die it counts their whole area into the region's and diverges (GPL-0304),
# and with the rest of the core blocked and every other cell held it counts
# the held cells twice and finds no free area. So the floorplan opens the
# region in the west soft blockage, and after global placement the input
# stage is placed into the region by place_input_stage below: its cells
# first find their places by connectivity inside the region, and are then
# spread over the region's rows in that order.

# The region: the west margin between the core's edge and the west lanes'
# halo, input_region_height tall about the die's centre line.
proc input_region_box {} {
  global macro_halo input_region_height
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set lane0 [$block findInst u_lane0]
  if {$lane0 eq "NULL"} {
    error "input region: no instance u_lane0"
  }
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set half [expr {round($input_region_height * 1000 / 2.0)}]
  list [[$block getCoreArea] xMin] [expr {$centre_y - $half}] \
    [expr {[[$lane0 getBBox] xMin] - round($macro_halo * 1000)}] [expr {$centre_y + $half}]
}

# floorplan: the west soft blockage (margin, west lanes and west channel) is
# replaced by three that leave the region open.
proc open_input_region {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [input_region_box] west south east north
  set spine_west [expr {max([[[$block findInst u_lane0] getBBox] xMax], [[[$block findInst u_lane1] getBBox] xMax])}]
  set replaced 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] != [$die xMin] || [$box xMax] != $spine_west} continue
    odb::dbBlockage_destroy $blockage
    incr replaced
  }
  if {$replaced != 1} {
    error "input region: found $replaced west soft blockages, expected 1"
  }
  foreach {x1 y1 x2 y2} [list \
    [$die xMin] [$die yMin] $spine_west $south \
    [$die xMin] $north $spine_west [$die yMax] \
    $east $south $spine_west $north] {
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
  }
  puts [format "input region: (%.1f, %.1f) to (%.1f, %.1f) um open in the west soft blockage" \
    [expr {$west / 1000.0}] [expr {$south / 1000.0}] [expr {$east / 1000.0}] [expr {$north / 1000.0}]]
}

# placement: the input stage's cells and the buffers of the west ports are
# moved into the region after global placement, ahead of repair.
# 1. Each cell moves to the mean of the pins it connects to, over nets of at
#    most input_region_fanout pins (so clock, reset and scan enable do not
#    pull), with the west ports and all other cells as fixed anchors, and
#    its place is held inside the region. Fifty rounds settle it.
# 2. The cells are set onto the region's rows in y order, each row filled to
#    at most input_region_fill, as near to those places as the room allows,
#    and along each row in x order with equal gaps.
proc place_input_stage {} {
  global input_region_cells input_region_ports input_region_fanout input_region_fill
  set block [ord::get_db_block]
  lassign [input_region_box] west south east north

  set members {}
  foreach inst [$block getInsts] {
    if {[string match $input_region_cells [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  foreach port [$block getBTerms] {
    if {![string match $input_region_ports [$port getName]] || [$port getNet] eq "NULL"} continue
    foreach pin [[$port getNet] getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
        dict set members [$inst getName] $inst
      }
    }
  }
  if {[dict size $members] == 0} {
    error "input region: no cell matches $input_region_cells"
  }

  # anchors and links
  set position {}
  set links {}
  set anchors {}
  dict for {name inst} $members {
    lassign [$inst getLocation] x y
    dict set position $name [list [expr {double($x)}] [expr {double($y)}]]
    dict set links $name {}
    dict set anchors $name {}
  }
  set nets {}
  dict for {name inst} $members {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {net_name net} $nets {
    set inside {}
    set fixed {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[dict exists $members [$inst getName]]} {
        lappend inside [$inst getName]
      } else {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        lappend fixed [list [expr {$x + [$master getWidth] / 2.0}] [expr {$y + [$master getHeight] / 2.0}]]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set count [expr {[llength $inside] + [llength $fixed]}]
    if {$count < 2 || $count > $input_region_fanout} continue
    foreach name $inside {
      foreach other $inside {
        if {$other ne $name} {
          dict lappend links $name $other
        }
      }
      foreach point $fixed {
        dict lappend anchors $name $point
      }
    }
  }

  # connectivity
  set centre_x [expr {($west + $east) / 2.0}]
  set centre_y [expr {($south + $north) / 2.0}]
  dict for {name inst} $members {
    dict set position $name [list $centre_x $centre_y]
  }
  for {set round 0} {$round < 50} {incr round} {
    set next {}
    dict for {name point} $position {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [dict get $links $name] {
        lassign [dict get $position $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach anchor [dict get $anchors $name] {
        lassign $anchor x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count == 0} {
        dict set next $name $point
        continue
      }
      set x [expr {min(max($sum_x / $count, $west), $east)}]
      set y [expr {min(max($sum_y / $count, $south), $north)}]
      dict set next $name [list $x $y]
    }
    set position $next
  }

  # rows of the region
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $south || [$box yMax] > $north} continue
    set row_west [expr {max([$box xMin], $west)}]
    set row_east [expr {min([$box xMax], $east)}]
    if {$row_east - $row_west < 10000} continue
    lappend rows [list [$box yMin] $row_west $row_east [$row getSite]]
  }
  set rows [lsort -integer -index 0 $rows]
  if {[llength $rows] == 0} {
    error "input region: no rows in the region"
  }
  set site_width [[lindex $rows 0 3] getWidth]

  # spreading
  # The rows are laid end to end as one line, each holding input_region_fill
  # of its length, and the cells, in y order, take the places on that line
  # nearest their connectivity places without overlapping (the one-row
  # clustering of the Abacus legaliser). So they stay near their places
  # where there is room, and no row is filled past its share.
  set room [expr {[lindex $rows 0 2] - [lindex $rows 0 1]}]
  set capacity [expr {$input_region_fill * $room}]
  set pitch [expr {[llength $rows] > 1 ? [lindex $rows 1 0] - [lindex $rows 0 0] : 1}]
  set line_length [expr {$capacity * [llength $rows]}]
  set order [lsort -real -index 1 [lmap {name point} $position {list $name [lindex $point 1] [lindex $point 0]}]]
  set cells {}
  foreach entry $order {
    lassign $entry name target_y target_x
    set width [[[dict get $members $name] getMaster] getWidth]
    set wanted [expr {($target_y - [lindex $rows 0 0]) / $pitch * $capacity - $width / 2.0}]
    lappend cells [list $name $target_x $width $wanted]
  }
  # clusters: first cell, last cell, weight, q, width
  set clusters {}
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] name target_x width wanted
    set cluster [list $index $index 1 $wanted $width]
    while {[llength $clusters] > 0} {
      lassign [lindex $clusters end] first last weight q cluster_width
      lassign $cluster new_first new_last new_weight new_q new_width
      set at [expr {min(max($q / $weight, 0.0), $line_length - $cluster_width)}]
      set new_at [expr {min(max($new_q / $new_weight, 0.0), $line_length - $new_width)}]
      if {$at + $cluster_width <= $new_at} break
      set cluster [list $first $new_last [expr {$weight + $new_weight}] \
        [expr {$q + $new_q - $new_weight * $cluster_width}] [expr {$cluster_width + $new_width}]]
      set clusters [lrange $clusters 0 end-1]
    }
    lappend clusters $cluster
  }
  set row_cells {}
  foreach cluster $clusters {
    lassign $cluster first last weight q cluster_width
    set at [expr {min(max($q / $weight, 0.0), $line_length - $cluster_width)}]
    for {set index $first} {$index <= $last} {incr index} {
      lassign [lindex $cells $index] name target_x width
      set row_index [expr {min([llength $rows] - 1, int(($at + $width / 2.0) / $capacity))}]
      dict lappend row_cells $row_index [list [dict get $members $name] $target_x $width]
      set at [expr {$at + $width}]
    }
  }
  set worst_fill 0.0
  dict for {index cells} $row_cells {
    lassign [lindex $rows $index] row_y row_west row_east
    set cells [lsort -real -index 1 $cells]
    set used [tcl::mathop::+ 0 {*}[lmap cell $cells {lindex $cell 2}]]
    set room [expr {$row_east - $row_west}]
    set worst_fill [expr {max($worst_fill, double($used) / $room)}]
    if {$used > $room} {
      error "input region: row at y = [expr {$row_y / 1000.0}] um gets $used of $room nm"
    }
    set gap [expr {double($room - $used) / ([llength $cells] + 1)}]
    set x [expr {$row_west + $gap}]
    foreach cell $cells {
      lassign $cell inst target width
      set snapped [expr {$row_west + int(($x - $row_west) / $site_width) * $site_width}]
      $inst setLocation $snapped $row_y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width + $gap}]
    }
  }
  puts [format "input region: %d cells on %d rows of (%.1f, %.1f) to (%.1f, %.1f) um, fullest row %.0f%%" \
    [dict size $members] [llength $rows] [expr {$west / 1000.0}] [expr {$south / 1000.0}] \
    [expr {$east / 1000.0}] [expr {$north / 1000.0}] [expr {100.0 * $worst_fill}]]
}
