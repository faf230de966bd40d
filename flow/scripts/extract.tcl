# routed parasitics
# The extraction is written and read back as SPEF with the capacitance of the
# sign-off RC corners (slow max RC, fast min RC), and the SDC is read again
# after it, because the port delays follow the clock arrival and STA times a
# later load wrongly until the SPEF is read again. The kit's cut layers carry
# a tenth of the resistance of its via definitions (Via1 2 against 20 ohm),
# so they take the via definitions' values, as in sign-off. Extraction
# rewrites every wire in its own order, which the detailed router then reads
# back as diagonal jogs (DRT-1010), so a session that extracts never saves
# its database.
set rc_corner_scale {slow 1.12 fast 0.88 typ 1.0}

# Placement estimates are made first, so that nets changed by repair get
# them, while every routed net keeps its extracted parasitics. Without them a
# fanout buffer was timed without its wire (lane, 2.65 ns on fanout9467 once
# routed).
proc read_routed {{stem extracted}} {
  global build corners root level
  estimate_parasitics -placement
  foreach corner $corners {
    if {![file exists $build/${stem}_$corner.spef]} {
      error "no extracted parasitics $build/${stem}_$corner.spef"
    }
    read_spef -corner $corner $build/${stem}_$corner.spef
  }
  read_sdc $root/constraints/$level.sdc
}

proc extract_routed {{stem extracted}} {
  global platform build corners rc_corner_scale root level
  set tech [ord::get_db_tech]
  foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT" && [$via getResistance] > 0} {
        $layer setResistance [$via getResistance]
      }
    }
  }
  if {![info exists ::extract_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extract_corner_defined 1
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $build/$stem.spef
  set input [open $build/$stem.spef]
  set text [read $input]
  close $input
  foreach corner $corners {
    set scaled [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT [dict get $rc_corner_scale $corner] PF"]
    set output [open $build/${stem}_$corner.spef w]
    puts -nonewline $output $scaled
    close $output
    read_spef -corner $corner $build/${stem}_$corner.spef
  }
  read_sdc $root/constraints/$level.sdc
}

# Routed parasitics for the nets that an ECO left as they were. A net whose
# pins changed keeps its old wire in the extracted file, where a new pin has
# no node and takes no wire delay (a clock branch read 0.35 ns early so,
# in a trial of the clock balance on the lane). Such nets are left out of a
# copy of the file and keep their placement estimates. A coupling capacitor
# of a kept net whose other node lies on a net left out, or on a net or
# instance that is no longer in the design, becomes a capacitor to ground on
# the kept node: the reader would drop it, with a warning, and time the kept
# net with less capacitance than it has.
proc write_spef_without {input output names {renames {}} {cap_scale 1.0}} {
  set stream [open $input]
  set text [read $stream]
  close $stream
  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    error "write_spef_without: no net in $input"
  }
  set map_start [string first "*NAME_MAP" $text]
  set drop {}
  set gone {}
  set index_of {}

  # names in the design, compared without escapes, since the file escapes
  # characters that the database keeps plain
  set block [ord::get_db_block]
  set present {}
  if {$block ne "NULL"} {
    foreach net [$block getNets] {
      dict set present [string map {\\ {}} [$net getName]] 1
    }
    foreach inst [$block getInsts] {
      dict set present [string map {\\ {}} [$inst getName]] 1
    }
  }
  foreach line [split [string range $text $map_start $first] \n] {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index written]} {
      set name [string map {\\ {}} $written]
      if {[dict exists $names $name]} {
        dict set drop *$index 1
        dict set gone *$index 1
      } elseif {$block ne "NULL" && ![dict exists $present $name]} {
        dict set gone *$index 1
      }
      dict set index_of $name $index
    }
  }
  # input pins A of the instances in renames' values, named by the keys
  dict for {new old} $renames {
    if {![dict exists $index_of $old]} {
      error "write_spef_without: no instance $old in $input"
    }
    set count [regsub -all "\\*[dict get $index_of $old]:A(?=\\s)" $text "$new:A" text]
    if {$count == 0} {
      error "write_spef_without: no pin $old/A in $input"
    }
    set first [string first "\n*D_NET " $text]
  }
  set header [string range $text 0 $first]
  if {$cap_scale != 1.0} {
    if {![regexp -line {^\*C_UNIT (\S+) PF$} $header -> unit]} {
      error "write_spef_without: no *C_UNIT in PF in $input"
    }
    set header [regsub -line {^\*C_UNIT .*$} $header "*C_UNIT [expr {$unit * $cap_scale}] PF"]
  }
  set output_stream [open $output w]
  puts -nonewline $output_stream $header
  set position [expr {$first + 1}]
  set length [string length $text]
  set dropped 0
  set grounded 0
  while {$position < $length} {
    set next [string first "\n*D_NET " $text $position]
    set end [expr {$next < 0 ? $length : $next + 1}]
    set space [string first " " $text [expr {$position + 7}]]
    set index [string range $text [expr {$position + 7}] [expr {$space - 1}]]
    if {[dict exists $drop $index]} {
      incr dropped
    } else {
      set section [string range $text $position [expr {$end - 1}]]
      set changed 0
      foreach {line first second} [regexp -all -inline -line {^\d+ ([^\s:]+)\S* ([^\s:]+)\S* \S+$} $section] {
        if {[dict exists $gone $first] || [dict exists $gone $second]} {
          set changed 1
          break
        }
      }
      if {$changed} {
        set lines {}
        set in_cap 0
        foreach line [split $section \n] {
          if {[string match {\*CAP*} $line]} {
            set in_cap 1
          } elseif {[string match {\*RES*} $line] || [string match {\*END*} $line]} {
            set in_cap 0
          } elseif {$in_cap && [regexp {^(\d+) (([^\s:]+)\S*) (([^\s:]+)\S*) (\S+)$} $line -> number node_a net_a node_b net_b value]} {
            if {[dict exists $gone $net_b] && ![dict exists $gone $net_a]} {
              set line "$number $node_a $value"
              incr grounded
            } elseif {[dict exists $gone $net_a] && ![dict exists $gone $net_b]} {
              set line "$number $node_b $value"
              incr grounded
            }
          }
          lappend lines $line
        }
        set section [join $lines \n]
      }
      puts -nonewline $output_stream $section
    }
    set position $end
  }
  close $output_stream
  puts "write_spef_without: [dict size $gone] names left out or not in the design, $grounded coupling capacitors to nets left out or removed taken to ground in $output"
  return $dropped
}

# Nets that changed only in that a clock chain's head took a branch input's
# place keep their extracted wire, with the pin renamed (clock_balance.tcl).
# With cap_scale, every capacitance is read that much larger, as a margin
# for a limit check.
proc read_routed_except {stem changed {cap_scale 1.0}} {
  global build corners root level
  set renames [expr {[info exists ::balance_pin_origin] ? $::balance_pin_origin : {}}]
  set block [ord::get_db_block]
  set kept {}
  dict for {head origin} $renames {
    dict set kept [[[[$block findInst $head] findITerm A] getNet] getName] 1
  }
  set names {}
  foreach name [dict keys $changed] {
    if {[dict exists $kept $name]} continue
    dict set names [string map {\\ {}} $name] 1
  }
  estimate_parasitics -placement
  foreach corner $corners {
    if {![file exists $build/${stem}_$corner.spef]} {
      error "no extracted parasitics $build/${stem}_$corner.spef"
    }
    set dropped [write_spef_without $build/${stem}_$corner.spef $build/${stem}_kept_$corner.spef $names $renames $cap_scale]
    puts "read_routed_except: $dropped of [dict size $names] changed nets left to estimates, [dict size $kept] kept with [dict size $renames] renamed pins at $corner, capacitance times $cap_scale"
    read_spef -corner $corner $build/${stem}_kept_$corner.spef
  }
  read_sdc $root/constraints/$level.sdc
}
