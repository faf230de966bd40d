# clock tree balance on routed parasitics
# The tree builder balances on placement estimates. In the lane those put
# the registers' clock arrivals at slow between 1.91 and 2.32 ns, while the
# routed tree gave 1.60 to 2.81 ns (lane-signoff-4): the west and south
# channels, reached round the macro column, came out late, the east half
# early, and 97 of 584 registers on port paths lay over 0.5 ns from their
# mean. This step reads the routed tree's arrivals and delays each early
# branch by a chain of buffers at its input, from the root down, so that
# every register comes within the tolerance of the latest one, and every
# macro clock pin within it of that less the planned lead.
# It is called in the routed ECO's setup session, with the slow corner and
# the extracted parasitics loaded; the chains' nets are routed by the ECO's
# last step with the other changed nets.

# Clock arrival at a pin at the loaded corner, in ns. A timing update is
# forced, because the path iterator reads stale arrivals without one.
proc balance_pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  expr {[dict get $arrivals clk $corner] * 1e9}
}

proc balance_is_tree_cell {inst} {
  string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc balance_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Latest and earliest equivalent arrival below each tree cell, from the
# arrivals of its sinks. A macro clock pin counts with the lead added.
proc balance_subtree {net} {
  global balance_late balance_early balance_children balance_sink_arrival
  set late -1e9
  set early 1e9
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[balance_is_tree_cell $inst]} {
      set output [balance_output_net $inst]
      if {$output eq ""} continue
      balance_subtree $output
      if {![dict exists $balance_late $inst]} continue
      lappend children $inst
      set late [expr {max($late, [dict get $balance_late $inst])}]
      set early [expr {min($early, [dict get $balance_early $inst])}]
    } elseif {[dict exists $balance_sink_arrival $name]} {
      set arrival [dict get $balance_sink_arrival $name]
      set late [expr {max($late, $arrival)}]
      set early [expr {min($early, $arrival)}]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $late > -1e9} {
    set inst [$driver getInst]
    dict set balance_late $inst $late
    dict set balance_early $inst $early
    dict set balance_children $inst $children
  }
  return [list $late $early $children]
}

# sink arrivals: every register clock pin, and each macro clock pin with the
# lead added
proc balance_sinks {corner lead} {
  global balance_sink_arrival
  set balance_sink_arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set balance_sink_arrival [get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set pin [$inst getName]/$name
      dict set balance_sink_arrival $pin [expr {[balance_pin_arrival $pin $corner] + $lead}]
    }
  }
}

proc balance_report {tag corner lead} {
  global balance_sink_arrival
  balance_sinks $corner $lead
  set registers [lmap {name arrival} $balance_sink_arrival {
    if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} continue
    set arrival
  }]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "clock balance %s: %d registers at %.3f to %.3f ns, mean %.3f ns, at %s" $tag \
    [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean $corner]
  foreach {name arrival} $balance_sink_arrival {
    if {[string match */A_CLK $name]} {
      puts [format "clock balance %s: %s at %.3f ns, lead %.3f ns" $tag $name [expr {$arrival - $lead}] [expr {$mean - $arrival + $lead}]]
    }
  }
}

# The head of a chain takes the place of the branch input on the parent
# net. Where that net is routed, its extracted wire is kept, with the head's
# pin named in place of the branch input's (see read_routed_except), since
# the head stands where the branch input stood; placement estimates of such
# a net read its wire 0.4 ns short in a trial (the lane's u_acc_a clock).
proc balance_take_pin_place {head inst} {
  global balance_pin_origin pins_before
  set net [[$head findITerm A] getNet]
  if {![dict exists $pins_before [$net getName]]} return
  set name [$inst getName]
  set origin [expr {[dict exists $balance_pin_origin $name] ? [dict get $balance_pin_origin $name] : $name}]
  dict unset balance_pin_origin $name
  dict set balance_pin_origin [$head getName] $origin
}

# A chain of buffer_cell grows at the input of each tree cell whose branch
# is early by more than the tolerance, one buffer at a time, until the
# arrival at that input has moved by the deficit less half a buffer's delay.
# A macro's own clock buffer (clock_macro_buffer_*) is held to the
# macro_tolerance instead, when one is given, by pad buffers chosen from
# pad_cells (balance_pad): with the register tolerance alone, the lane's
# macro pins stayed 0.47 to 0.49 ns ahead of the registers' mean at slow in
# the routed lane of release-4 (0.12 to 0.14 ns early against the latest
# register less the lead), and they were the earliest clock pins of flat
# timing across both levels. A chain of sg13g2_buf_2 there moved a macro pin
# by 0.19 ns a buffer, past its aim.
proc balance_clock_tree {clock_port buffer_cell tolerance lead corner max_chain {macro_tolerance ""} {pad_cells ""}} {
  global balance_late balance_early balance_children balance_count balance_sink_arrival
  set block [ord::get_db_block]
  if {![info exists balance_count]} {
    set balance_count 0
  }
  if {![info exists ::balance_pin_origin]} {
    set ::balance_pin_origin {}
  }
  set balance_late {}
  set balance_early {}
  set balance_children {}
  balance_sinks $corner $lead
  set root_net [[$block findBTerm $clock_port] getNet]
  lassign [balance_subtree $root_net] late early roots
  # The target is the latest register. A macro pin that comes out later than
  # that less the lead is left to balance_macro_taps: counted here, a macro
  # padded past its aim raised the target in the next pass, and registers
  # got chains for it (0.07 ns in a trial on the lane of release-4).
  set target -1e9
  dict for {name arrival} $balance_sink_arrival {
    if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} continue
    set target [expr {max($target, $arrival)}]
  }
  puts [format "clock balance: target %.3f ns, earliest %.3f ns" $target $early]
  set queue [lmap inst $roots {list $inst 0.0}]
  set chains 0
  set added_buffers 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry inst shift
    set deficit [expr {$target - [dict get $balance_late $inst] - $shift}]
    set allowed $tolerance
    set padded 0
    if {$macro_tolerance ne "" && [string match clock_macro_buffer_* [$inst getName]]} {
      set allowed $macro_tolerance
      set padded [expr {$pad_cells ne ""}]
    }
    if {$deficit > $allowed && $padded} {
      set added [balance_pad $inst $deficit $allowed $pad_cells $max_chain $corner clock_balance]
      if {$added > 0} {
        incr chains
        incr added_buffers
      }
      set shift [expr {$shift + $added}]
    } elseif {$deficit > $allowed} {
      set input [$inst getName]/A
      set before [balance_pin_arrival $input $corner]
      lassign [$inst getLocation] x y
      set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      set added 0.0
      set stage 0.0
      set length 0
      set head ""
      while {$length < $max_chain && $added < $deficit - $stage / 2} {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $input] \
          -location $location -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count]]
        [balance_output_net $buffer] setSigType CLOCK
        if {$head eq ""} {
          set head [$buffer getName]/A
          balance_take_pin_place $buffer $inst
        }
        incr balance_count
        incr length
        # The chain's own delay, from its head's input to the branch input:
        # the head's pin is not in the parent net's extracted parasitics,
        # so its arrival lacks the wire that the branch input had.
        set now [expr {[balance_pin_arrival $input $corner] - [balance_pin_arrival $head $corner]}]
        set stage [expr {$now - $added}]
        set added $now
      }
      if {$length == $max_chain && $added < $deficit - $allowed} {
        puts [format "clock balance: chain at %s ends at %d buffers, %.3f of %.3f ns" $input $length $added $deficit]
      }
      incr chains
      incr added_buffers $length
      set shift [expr {$shift + $added}]
    }
    foreach child [dict get $balance_children $inst] {
      lappend queue [list $child $shift]
    }
  }
  puts "clock balance: $added_buffers buffers in $chains chains"
  return $added_buffers
}

# Pad buffers at a clock buffer's input
# Pads go in one at a time at the input of inst, each of the cell in
# pad_cells whose measured delay comes closest to what is still missing;
# a pad that would leave the input further from its aim than without it is
# taken out again, and padding ends within the tolerance. The delay is
# measured from the first pad's input to inst's input, as in
# balance_clock_tree. A change of a net's pins drops its parasitics in the
# timer, and a pad then read its input slew from a net without its wire:
# in a trial on the lane of release-4, pads measured at 0.13 ns moved the
# macro pins by 0.21 ns once the parasitics were read again. So the script
# in ::balance_refresh, which reads the parasitics again with estimates for
# the changed nets, runs after each pad goes in or out; the cells are then
# tried by swapping the pad's master, which keeps the parasitics. Returns
# the delay added, in ns.
proc balance_refresh {} {
  if {[info exists ::balance_refresh]} {
    uplevel #0 $::balance_refresh
  }
}

proc balance_pad_undo {pad load} {
  set input [[$pad findITerm A] getNet]
  set output [balance_output_net $pad]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

proc balance_pad {inst deficit tolerance pad_cells max_pads corner prefix} {
  global balance_count
  if {![info exists balance_count]} {
    set balance_count 0
  }
  set input [$inst getName]/A
  set load [$inst findITerm A]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set masters [lmap cell $pad_cells {[ord::get_db] findMaster $cell}]
  set added 0.0
  set head ""
  set pads {}
  set origin_before $::balance_pin_origin
  while {[llength $pads] < $max_pads && $deficit - $added > $tolerance} {
    # After parasitics read from SPEF and a master swapped, insert_buffer
    # stopped with EST-0104 (inconsistent parasitics state), so the estimates
    # are made again first; balance_refresh reads the SPEF back.
    if {[info exists ::balance_refresh]} {
      estimate_parasitics -placement
    }
    set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $pad_cells 0] -load_pins [get_pins $input] \
      -location $location -buffer_name ${prefix}_$balance_count -net_name ${prefix}_net_$balance_count]]
    incr balance_count
    [balance_output_net $pad] setSigType CLOCK
    if {$head eq ""} {
      set head [$pad getName]/A
      balance_take_pin_place $pad $inst
    }
    balance_refresh
    set best ""
    set best_error 1e9
    foreach master $masters {
      $pad swapMaster $master
      set delay [expr {[balance_pin_arrival $input $corner] - [balance_pin_arrival $head $corner] - $added}]
      set error [expr {abs($deficit - $added - $delay)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $master $delay]
      }
    }
    lassign $best master delay
    if {$best_error >= abs($deficit - $added)} {
      balance_pad_undo $pad $load
      if {[llength $pads] == 0} {
        set ::balance_pin_origin $origin_before
      }
      balance_refresh
      break
    }
    $pad swapMaster $master
    lappend pads [list [$pad getName] [$master getName] $delay]
    set added [expr {$added + $delay}]
  }
  puts [format "clock balance: %s padded by %.3f of %.3f ns with %s" [$inst getName] $added $deficit \
    [expr {[llength $pads] ? [join [lmap entry $pads {lindex $entry 1}] ", "] : "nothing"}]]
  return $added
}

# Late macro clock pins
# The macro clock buffers are hooked to the tree on placement estimates. A
# routed tap wire can leave a macro pin later than planned (u_acc_b 0.3 ns
# late in a trial with channel trees), and the balance, which only adds
# delay, would then delay every register to that pin's arrival plus the
# lead. Each macro buffer whose pin's lead falls short of the planned lead
# by more than the tolerance takes its input instead from the tree net
# within reach, with a free fanout slot, whose arrival brings the pin
# closest to the registers' mean less the lead.
proc balance_macro_taps {corner lead tolerance reach max_fanout} {
  set block [ord::get_db_block]
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set name [get_full_name $pin]
    if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} continue
    lappend registers [expr {[dict get $corners $corner] * 1e9}]
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set moved 0
  foreach buffer [$block getInsts] {
    if {![string match clock_macro_buffer_* [$buffer getName]]} continue
    set macro_pin ""
    foreach pin [[balance_output_net $buffer] getITerms] {
      if {[[$pin getMTerm] getName] eq "A_CLK"} {
        set macro_pin [[$pin getInst] getName]/A_CLK
      }
    }
    if {$macro_pin eq ""} continue
    set arrival [balance_pin_arrival $macro_pin $corner]
    if {$mean - $arrival >= $lead - $tolerance} continue
    set input [$buffer findITerm A]
    set old [$input getNet]
    set delay [expr {$arrival - [balance_pin_arrival [$buffer getName]/A $corner]}]
    set wanted [expr {$mean - $lead - $delay}]
    lassign [$buffer getLocation] x y
    set best ""
    set best_cost 1e9
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]] && ![string match clock_channel_buffer* [$inst getName]]} continue
      set net [balance_output_net $inst]
      if {$net eq "" || $net eq $old} continue
      if {[llength [$net getITerms]] - 1 >= $max_fanout} continue
      lassign [$inst getLocation] net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
      if {$distance > $reach} continue
      set cost [expr {abs([balance_pin_arrival [$inst getName]/X $corner] - $wanted) + $distance / 1000.0}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best eq ""} {
      puts [format "clock balance: %s at %.3f ns, lead %.3f ns, no tree net within %d um" $macro_pin $arrival [expr {$mean - $arrival}] $reach]
      continue
    }
    $input disconnect
    $input connect $best
    incr moved
    puts [format "clock balance: %s at %.3f ns, lead %.3f ns, buffer from %s to %s" \
      $macro_pin $arrival [expr {$mean - $arrival}] [$old getName] [$best getName]]
  }
  return $moved
}

# Nets below a clock gate: the gates' output nets and every clock net that
# a buffer below them drives, by name.
proc gated_clock_nets {gate_masters} {
  set gated {}
  set todo {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ni $gate_masters} continue
    lappend todo [[$gate findITerm GCLK] getNet]
  }
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $gated [$net getName]]} continue
    dict set gated [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set output [[$pin getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend todo [$output getNet]
      }
    }
  }
  return $gated
}
