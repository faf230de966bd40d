# Channel trees and trunk-register leaf buffers, shared by the lane's and the
# top's clock tree stages.

# channel trees
# The register tree builder lays an H-tree over the whole level and moves the
# branch points that fall on a macro column into the nearest free space, so
# branches from one channel fed leaves in the next channels round the macros:
# the lane's routed tree clocked its channel registers up to 1.0 ns after
# those of the logic region (release-2). The registers in each band of the column (the channels
# between macros and the bands beyond the end macros) are given a net of
# their own, driven by a buffer at the band's mouth on the column's logic
# side, so that the tree builder grows a subtree inside the band and
# balances it with the rest. A band counts from min_height um high up to
# max_height um, and a register in it from reach um out from the column's
# logic side in.
#
# clock_net: the net whose sinks are sorted; column: the macros' boxes;
# side: east or west, the column's logic side; prefix: names of the new
# buffers and nets. Returns the number of channel trees.
proc channel_trees {clock_net column side min_height max_height reach master prefix} {
  set block [ord::get_db_block]
  set column_east [tcl::mathfunc::max {*}[lmap box $column {$box xMax}]]
  set column_west [tcl::mathfunc::min {*}[lmap box $column {$box xMin}]]
  set column [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column]
  set die [$block getDieArea]
  set bands {}
  set south [$die yMin]
  foreach box $column {
    set height [expr {[$box yMin] - $south}]
    if {$height >= $min_height * 1000 && $height <= $max_height * 1000} {
      lappend bands [list $south [$box yMin]]
    }
    set south [expr {max($south, [$box yMax])}]
  }
  set height [expr {[$die yMax] - $south}]
  if {$height >= $min_height * 1000 && $height <= $max_height * 1000} {
    lappend bands [list $south [$die yMax]]
  }
  set index 0
  foreach band $bands {
    lassign $band band_south band_north
    set sinks {}
    foreach pin [$clock_net getITerms] {
      if {![$pin isInputSignal]} continue
      lassign [[$pin getInst] getLocation] x y
      if {$y < $band_south || $y >= $band_north} continue
      if {$side eq "east" ? $x < $column_east + $reach * 1000 : $x > $column_west - $reach * 1000} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] == 0} continue
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    if {$side eq "east"} {
      set x [expr {$column_east + 5000}]
    } else {
      set x [expr {$column_west - 5000 - [$master getWidth]}]
    }
    $buffer setLocation $x [expr {($band_south + $band_north) / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    foreach pin $sinks {
      $pin disconnect
      $pin connect $net
    }
    puts [format "channel tree %s %d: %d sinks between y = %.1f and %.1f um" \
      $prefix $index [llength $sinks] [expr {$band_south / 1000.0}] [expr {$band_north / 1000.0}]]
    incr index
  }
  return $index
}

# registers on trunk nets
# The tree builder can leave a register on a net that also drives tree
# buffers. Such a net spans hundreds of microns, so the register sees a slow
# clock edge and arrives a buffer stage early. Each such register gets a leaf
# buffer of its own beside it.
# The tree builder's dummy loads (clkload*) drive nothing and are part of
# the balance, so they stay. Returns the number of registers moved.
proc drives_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc trunk_register_buffers {leaf_master} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clock_channel*buffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set tree_loads 0
    set register_pins {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set sink [$pin getInst]
      if {[string match clkbuf* [$sink getName]]} {
        incr tree_loads
      } elseif {[drives_net $sink] && [$sink findITerm SCD] ne "NULL"} {
        lappend register_pins $pin
      }
    }
    if {$tree_loads == 0} continue
    foreach pin $register_pins {
      set register [$pin getInst]
      lassign [$register getLocation] x y
      set buffer [odb::dbInst_create $block $leaf_master clkbuf_register_$moved]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block clknet_register_$moved]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $pin disconnect
      $pin connect $leaf
      puts [format "register on trunk net %s: %s at (%.1f, %.1f) um gets %s" \
        [$net getName] [$register getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$buffer getName]]
      incr moved
    }
  }
  puts "registers on trunk nets: $moved given a leaf buffer"
  return $moved
}
