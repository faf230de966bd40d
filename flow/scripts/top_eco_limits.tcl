source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
# Capacitance and slew limits of the finished routed top.
#
# The routed ECO passes repair the limits on the flow's own extraction, which
# reads some routed nets lower than sign-off's. This stage reads the
# extraction with every capacitance times limits_repair_scale, gives each net
# over a slew or capacitance limit a buffer next to its driver
# (buffer_violators), and route_eco.tcl routes the changed nets. With
# PPP_LIMITS_CHECK set, the session reads the routed result with every
# capacitance times limits_cap_scale and fails if any limit is over. The
# repair reads more margin than the check, and the stage runs two rounds,
# each on the routed result of the one before, because routing a round's
# buffers moves the nets beside them. The round's placed database and
# snapshot are named by PPP_LIMITS_ROUND.
set limits_cap_scale 1.05
set limits_repair_scale 1.08
set limits_buffer sg13g2_buf_8

proc limit_violators {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

if {[info exists ::env(PPP_LIMITS_CHECK)]} {
  eco_load $::env(PPP_LIMITS_CHECK)
  extract_routed limits_check
  read_routed_except limits_check {} $limits_cap_scale
  eco_report "limits after routing at $corners, capacitance times $limits_cap_scale"
  set count [limit_violators $build/reports/limits_check.rpt]
  puts "limits: $count pins over a slew or capacitance limit after routing, capacitance times $limits_cap_scale"
  if {$count > 0} {
    error "limits: $count pins over a limit after routing ($build/reports/limits_check.rpt)"
  }
  exit 0
}

set round [expr {[info exists ::env(PPP_LIMITS_ROUND)] ? $::env(PPP_LIMITS_ROUND) : 1}]
eco_load $eco_input
write_snapshot $build/limits_snapshot_$round.tcl
read_snapshot $build/limits_snapshot_$round.tcl
router_data
read_routed_except eco {} $limits_repair_scale
eco_report "before the limits at $corners, capacitance times $limits_repair_scale"
set buffers [buffer_violators $limits_buffer $build/reports/limits_violators.rpt]
puts "limits: [llength $buffers] buffers of $limits_buffer"
legalise
eco_report "after the limits at $corners, on estimates for the changed nets"
save_stage 5_11_limits_placed_$round.odb
