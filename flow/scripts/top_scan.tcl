source $::env(PROJECT_ROOT)/flow/scripts/top_load.tcl
load_stage 3_place.odb
set block [ord::get_db_block]

# flops out of the channels
# The placer legalises a few record flops and others into the lane channels
# despite their soft blockages, and each would need a clock branch down a
# 40 um channel. They are moved to the nearest spine edge, so that the data
# wire crosses the channel instead of the clock. The input stage's flops stay
# in their region in the west margin, which has a clock branch of its own.
set spine_west [[[$block findInst u_lane0] getBBox] xMax]
set spine_east [[[$block findInst u_lane2] getBBox] xMin]
set edge_room [expr {round(10 * 1000)}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {[string match $input_region_cells [$inst getName]]} continue
  if {$x < $spine_west} {
    $inst setLocation [expr {$spine_west + $edge_room}] $y
  } elseif {$x + [[$inst getMaster] getWidth] > $spine_east} {
    $inst setLocation [expr {$spine_east - $edge_room - [[$inst getMaster] getWidth]}] $y
  } else {
    continue
  }
  incr moved
}
puts "scan: $moved flops moved from the channels to the spine"
detailed_placement

# lane chains
# The RTL joins lane L's scan_in and scan_out[k] to the top's ports 8L+k. The
# joins are followed through the port buffers and must be exact.
proc port_behind {net direction} {
  set seen {}
  while {$net ne "NULL" && $net ni $seen} {
    lappend seen $net
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {![string match sg13g2_buf* [$master getName]]} continue
      set pin_name [[$pin getMTerm] getName]
      if {$direction eq "in" && $pin_name eq "X"} {
        set next [[[$pin getInst] findITerm A] getNet]
      } elseif {$direction eq "out" && $pin_name eq "A"} {
        set next [[[$pin getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
  return ""
}

set lane_listing {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $lane]
  set index [string index $lane end]
  for {set bit 0} {$bit < 8} {incr bit} {
    set chain [expr {8 * $index + $bit}]
    set scan_in [port_behind [[$inst findITerm scan_in\[$bit\]] getNet] in]
    set scan_out [port_behind [[$inst findITerm scan_out\[$bit\]] getNet] out]
    if {$scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
      error "scan: $lane chain $bit reaches '$scan_in' and '$scan_out', not chain $chain"
    }
    lappend lane_listing [format {{"instance": "%s", "scan_in": "%s", "scan_out": "%s", "lane_scan_in": "scan_in[%d]", "lane_scan_out": "scan_out[%d]"}} \
      $lane $scan_in $scan_out $bit $bit]
  }
}
puts "scan: 32 lane chains joined to their ports"

# top flops by domain
set register_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
  dict set register_flops [string map {\\ ""} [get_full_name $cell]] 1
}

# Flops are ordered along a serpentine through bands of rows, one region
# after the other (spine, west margin, east margin), so that a chain crosses
# a lane only where it leaves one region for the next.
set lane_width [expr {[[[ord::get_db] findMaster ppp_lane] getWidth]}]
set die_width [[$block getDieArea] xMax]
set spine_west [expr {round($margin_west * 1000) + $lane_width}]
set spine_east [expr {$die_width - round($margin_east * 1000) - $lane_width}]
set clk_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  if {$x < $spine_west} {
    set region 1
  } elseif {$x >= $spine_east} {
    set region 2
  } else {
    set region 0
  }
  set band [expr {int($y / ($scan_band * 1000))}]
  set key [expr {$band % 2 ? -$x : $x}]
  set entry [list $inst $region $band $key]
  if {[dict exists $register_flops [string map {\\ ""} [$inst getName]]]} {
    lappend reg_flops $entry
  } else {
    lappend clk_flops $entry
  }
}

proc serpentine {flops} {
  set flops [lsort -integer -index 3 $flops]
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  lmap entry $flops {lindex $entry 0}
}
set clk_flops [serpentine $clk_flops]
set reg_flops [serpentine $reg_flops]

# chains
proc synchroniser_stage {inst} {
  foreach pattern $::scan_no_chain_end {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The last flop drives scan_out, a path that case analysis does not cut, so
# a synchroniser's first stage is moved away from the end of a chain.
proc chain_end_fixed {members name} {
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && [synchroniser_stage [lindex $members $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: chain $name has no flop that may end it"
  }
  concat [lreplace $members $last $last] [list [lindex $members $last]]
}

set chains {}
set chain_count [llength $scan_clk_chains]
set chain_length [expr {([llength $clk_flops] + $chain_count - 1) / $chain_count}]
set start 0
foreach chain $scan_clk_chains {
  set members [lrange $clk_flops $start [expr {$start + $chain_length - 1}]]
  incr start $chain_length
  lappend chains $chain clk [chain_end_fixed $members $chain]
}
lappend chains $scan_reg_chain reg_clk [chain_end_fixed $reg_flops $scan_reg_chain]

# The interface gives the top's clk domain seven chains. The limit is
# reported here and held by the floorplan check, so that the later stages
# can still run on an over-long chain.
foreach {chain clock members} $chains {
  if {[llength $members] > $scan_max_chain} {
    puts "WARNING: scan chain $chain has [llength $members] flops, over the limit of $scan_max_chain"
  }
}

# port buffers
proc port_buffer {name port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $master $name]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Names are written as in the netlist, without the escapes of the database.
proc json_name {name} {
  format {"%s"} [string map {\" \\\"} [string map {\\ ""} $name]]
}

# stitching
set listing {}
foreach {chain clock members} $chains {
  set scan_in scan_in\[$chain\]
  set scan_out scan_out\[$chain\]
  set input_port [$block findBTerm $scan_in]
  set output_port [$block findBTerm $scan_out]

  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block $scan_in]
    $input_port connect $input_net
  }
  set input_buffer [port_buffer scan_input_buffer_$chain $input_port]
  [$input_buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$input_buffer findITerm X] connect $net

  foreach flop $members {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan_q]
      [$flop findITerm Q] connect $net
    }
  }

  # The RTL ties scan_out low. The tie is cut off and removed once unloaded.
  set tie_net [$output_port getNet]
  $output_port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set output_buffer [port_buffer scan_output_buffer_$chain $output_port]
  [$output_buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block scan_out_${chain}_buffered]
  [$output_buffer findITerm X] connect $port_net
  $output_port connect $port_net

  lappend listing [format {{"scan_in": "%s", "scan_out": "%s", "clock": "%s", "length": %d, "flops": [%s]}} \
    $scan_in $scan_out $clock [llength $members] [join [lmap flop $members {json_name [$flop getName]}] {, }]]
  puts "scan: $scan_in to $scan_out, $clock, [llength $members] flops"
}

set report [open $build/scan_chains.json w]
puts $report "\{\"clock\": \"clk\", \"chains\": \[\n  [join $listing ",\n  "]\n\],"
puts $report "\"lanes\": \[\n  [join $lane_listing ",\n  "]\n\]\}"
close $report

# legalisation
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
save_stage 4_0_scan.odb

source $root/flow/scripts/report_place.tcl
