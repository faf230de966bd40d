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
