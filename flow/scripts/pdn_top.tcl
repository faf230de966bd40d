set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set strap_offset [expr {$strap_pitch / 4.0}]

# core grid in the spine and the margins
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# fifo grid
# The turned FIFO macros have their Metal4 supply pins running east to west,
# so TopMetal1 straps cross them. The straps are set on the core grid's
# columns, which lets one TopMetal2 strap run over both.
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $fifo_master} continue
  set fifo_west [expr {[[$inst getBBox] xMin] / 1000.0}]
}
set core_west [expr {[$core xMin] / 1000.0}]
set fifo_offset [expr {fmod($core_west + $strap_offset - $fifo_west, $strap_pitch)}]
if {$fifo_offset < 0} {
  set fifo_offset [expr {$fifo_offset + $strap_pitch}]
}
define_pdn_grid -name fifo -macro -cells $fifo_master -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid fifo -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $fifo_offset
add_pdn_connect -grid fifo -layers [list Metal4 $strap_layer]

pdngen

# columns of TopMetal1
# A lane's TopMetal1 pins run the full height of the lane, so only their x
# range matters, mirrored for MY and R180.
# Every TopMetal1 strap of the lanes' pins and of the spine grid gets a
# TopMetal2 strap over it, from the south to the north margin.
set columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "ppp_lane"} continue
  set inst_box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach terminal [$master getMTerms] {
    set type [$terminal getSigType]
    if {$type ni {POWER GROUND}} continue
    set net_name [dict get {POWER VDD GROUND VSS} $type]
    foreach pin [$terminal getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $strap_layer} continue
        if {$mirrored} {
          set column [list [expr {[$inst_box xMax] - [$shape xMax]}] [expr {[$inst_box xMax] - [$shape xMin]}]]
        } else {
          set column [list [expr {[$inst_box xMin] + [$shape xMin]}] [expr {[$inst_box xMin] + [$shape xMax]}]]
        }
        dict set columns $column $net_name
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
      if {[$box getDY] <= [$box getDX]} continue
      dict set columns [list [$box xMin] [$box xMax]] $net_name
    }
  }
}
puts "TopMetal2 straps: [dict size $columns]"

# strap width
# Each TopMetal2 strap is widened about its column up to top_strap_width,
# keeping the wide-metal space to the straps of the other rail. Straps of
# one rail that then overlap, or stand closer than that space (TM2.bR), are
# merged into one: the spine grid's TopMetal1 straps in the margins and
# channels lie 9.6 um from the west lanes' pins of the same rail, and two
# 6 um straps there leave 3.6 um. The supply enters only at the taps, so the
# straps carry the whole block's current from the edges.
set keys [lsort -integer -index 0 [dict keys $columns]]
set count [llength $keys]
set space [expr {round($top_strap_space * 1000)}]
set grown {}
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $keys $index] west east
  set net_name [dict get $columns [lindex $keys $index]]
  set room_west 1e12
  set room_east 1e12
  for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
    if {[dict get $columns [lindex $keys $other]] ne $net_name} {
      set room_west [expr {$west - [lindex $keys $other 1] - $space}]
      break
    }
  }
  for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
    if {[dict get $columns [lindex $keys $other]] ne $net_name} {
      set room_east [expr {[lindex $keys $other 0] - $east - $space}]
      break
    }
  }
  set extra [expr {max(0, round($top_strap_width * 1000) - ($east - $west)) / 2}]
  set add_west [expr {max(0, min($extra, int($room_west / 2)) / 10 * 10)}]
  set add_east [expr {max(0, min($extra, int($room_east / 2)) / 10 * 10)}]
  dict lappend grown $net_name [list [expr {$west - $add_west}] [expr {$east + $add_east}]]
}
set straps {}
dict for {net_name spans} $grown {
  set spans [lsort -integer -index 0 $spans]
  set current [lindex $spans 0]
  foreach span [concat [lrange $spans 1 end] [list {1e15 1e15}]] {
    if {[lindex $span 0] < [lindex $current 1] + $space} {
      lset current 1 [expr {max([lindex $current 1], [lindex $span 1])}]
      continue
    }
    dict set straps $current $net_name
    set current $span
  }
}
puts "TopMetal2 straps after merging: [dict size $straps]"

# collector bars and straps
# TopMetal1 bars run east to west in the north and south margins, VSS on the
# outside and VDD inside. pdngen draws no shape against a layer's preferred
# direction, so the bars, the TopMetal2 straps and the taps are drawn here
# and pdngen adds only the vias.
set dbu 1000
set die_width [$die xMax]
set die_height [$die yMax]
set bar_low [expr {int($bar_offset * $dbu)}]
set bar_size [expr {int($bar_width * $dbu)}]
set bar_step [expr {int(($bar_width + $bar_spacing) * $dbu)}]
set bars [dict create \
  VSS [list $bar_low [expr {$die_height - $bar_low - $bar_size}]] \
  VDD [list [expr {$bar_low + $bar_step}] [expr {$die_height - $bar_low - $bar_step - $bar_size}]]]
set top_layer [$tech findLayer $top_strap_layer]
set bar_layer [$tech findLayer $strap_layer]
foreach net_name {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach low [dict get $bars $net_name] {
    odb::dbSBox_create $wire $bar_layer 0 $low $die_width [expr {$low + $bar_size}] STRIPE
  }
  dict for {column column_net} $straps {
    if {$column_net ne $net_name} continue
    lassign $column west east
    odb::dbSBox_create $wire $top_layer $west $bar_low $east [expr {$die_height - $bar_low}] STRIPE
  }
}

# taps
# Five straps of each rail reach the north and south edges, and those ends
# are the block's supply pins.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set own [lsort -integer -index 0 [lmap {column column_net} $straps {
    if {$column_net ne $net_name} continue
    set column
  }]]
  set count [llength $own]
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }
  set wire [odb::dbSWire_create $net ROUTED]
  for {set tap 0} {$tap < $taps_per_rail} {incr tap} {
    set index [expr {int(($tap + 0.5) * $count / $taps_per_rail)}]
    lassign [lindex $own $index] west east
    set pin_length [expr {max($bar_low, round($tap_length * $dbu))}]
    foreach {low high} [list 0 $pin_length [expr {$die_height - $pin_length}] $die_height] {
      odb::dbSBox_create $wire $top_layer $west $low $east $high STRIPE
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $top_layer $west $low $east $high
      $pin setPlacementStatus FIRM
    }
  }
}

# vias between the drawn shapes
pdngen -reset
define_pdn_grid -name drawn -existing
add_pdn_connect -grid drawn -layers [list $strap_layer $top_strap_layer]
pdngen

# input stage region, the last floorplan step
source $root/flow/scripts/top_input_region.tcl
open_input_region
