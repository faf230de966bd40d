source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
load_stage 5_3_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $top_strap_layer]
set die_height [[$block getDieArea] yMax]
set bar_low [expr {round($bar_offset * 1000)}]

# present straps and taps
# TopMetal2 carries supply only, so its shapes and the TopVia2 cuts under them
# are drawn again without touching a signal wire.
set columns {}
set taps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq $top_strap_layer} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne $top_strap_layer} continue
      if {[$box yMax] - [$box yMin] > 2 * $bar_low} {
        dict set columns [list [$box xMin] [$box xMax]] $net_name
      } else {
        dict set taps [list [$box xMin] [$box xMax]] $net_name
      }
      odb::dbSBox_destroy $box
    }
  }
}
# Special wires left empty are removed, because the DEF writer gives each an
# empty ROUTED statement, after which the stream reader dropped the collector
# bars (LVS opens on VDD and VSS in top-signoff-2).
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    if {[llength [$wire getWires]] == 0} {
      odb::dbSWire_destroy $wire
    }
  }
}
puts "grid eco: [dict size $columns] straps, [dict size $taps] taps"

# strap width
# Each strap is widened about its column up to top_strap_width, keeping the
# wide-metal space to the straps of the other rail. Straps of one rail that
# then overlap are merged.
set keys [lsort -integer -index 0 [dict keys $columns]]
set count [llength $keys]
set space [expr {round($top_strap_space * 1000)}]
set grown {}
set wider {}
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
  set span [list [expr {$west - $add_west}] [expr {$east + $add_east}]]
  dict lappend grown $net_name $span
  dict set wider [list $west $east] $span
}
set straps {}
dict for {net_name spans} $grown {
  set spans [lsort -integer -index 0 $spans]
  set current [lindex $spans 0]
  foreach span [concat [lrange $spans 1 end] [list {1e15 1e15}]] {
    if {[lindex $span 0] <= [lindex $current 1]} {
      lset current 1 [expr {max([lindex $current 1], [lindex $span 1])}]
      continue
    }
    dict set straps $current $net_name
    set current $span
  }
}
foreach net_name {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  dict for {strap strap_net} $straps {
    if {$strap_net ne $net_name} continue
    lassign $strap west east
    odb::dbSBox_create $wire $top_layer $west $bar_low $east [expr {$die_height - $bar_low}] STRIPE
  }
}

# taps
# Each tap takes its strap's new width and runs tap_length in from the edge,
# and its pins are made anew.
set pin_length [expr {max($bar_low, round($tap_length * 1000))}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set wire [odb::dbSWire_create $net ROUTED]
  dict for {tap tap_net} $taps {
    if {$tap_net ne $net_name} continue
    if {![dict exists $wider $tap]} {
      error "grid eco: tap at [lindex $tap 0] has no strap"
    }
    lassign [dict get $wider $tap] west east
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
save_stage 5_5_grid.odb
