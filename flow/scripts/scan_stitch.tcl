source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 3_place.odb
set block [ord::get_db_block]
set scan_inputs [lsort -dictionary [lmap port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} continue
  $port getName
}]]
set chain_count [llength $scan_inputs]

# scan flops by location
# Flops are ordered along a serpentine through bands of rows, from the south
# edge where the scan ports are, and the path is cut into equal chains.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($scan_band * 1000))}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $inst $band $key]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $scan_max_chain} {
  error "scan: $flop_count flops need chains of $chain_length, over $scan_max_chain"
}

# chains
proc synchroniser_stage {inst} {
  foreach pattern $::scan_no_chain_end {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set members [lmap entry [lrange $flops [expr {$index * $chain_length}] [expr {($index + 1) * $chain_length - 1}]] {
    lindex $entry 0
  }]
  # The last flop drives scan_out, which is a path that case analysis does
  # not cut, so a synchroniser's first stage must never end a chain.
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && [synchroniser_stage [lindex $members $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: chain $index has no flop that may end it"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  lappend chains $members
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

# stitching
set listing {}
foreach members $chains scan_in $scan_inputs {
  set scan_out [string map {scan_in scan_out} $scan_in]
  set input_port [$block findBTerm $scan_in]
  set output_port [$block findBTerm $scan_out]

  set input_buffer [port_buffer scan_input_buffer_[string map {[ _ ] ""} $scan_in] $input_port]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set net [odb::dbNet_create $block ${scan_in}_buffered]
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
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set output_buffer [port_buffer scan_output_buffer_[string map {[ _ ] ""} $scan_out] $output_port]
  [$output_buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block ${scan_out}_buffered]
  [$output_buffer findITerm X] connect $port_net
  $output_port connect $port_net

  lappend listing [format {{"scan_in": "%s", "scan_out": "%s", "length": %d, "flops": [%s]}} \
    $scan_in $scan_out [llength $members] [join [lmap flop $members {format {"%s"} [string map {\\ \\\\ \" \\\"} [$flop getName]]}] {, }]]
  puts "scan: $scan_in to $scan_out, [llength $members] flops"
}

set report [open $build/scan_chains.json w]
puts $report "\{\"clock\": \"clk\", \"chains\": \[\n  [join $listing ",\n  "]\n\]\}"
close $report

# legalisation
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
save_stage 4_0_scan.odb

source $root/flow/scripts/report_place.tcl
