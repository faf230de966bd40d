source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
eco_load $eco_input
write_snapshot $build/eco_clock_snapshot.tcl
read_snapshot $build/eco_clock_snapshot.tcl

# clock tree balance on the routed tree (clock_balance.tcl), at the slow
# corner, before any timing repair
# The chains are routed by route_eco.tcl in a run of their own, so that the
# routed ECO's repair then sees the routed clock: with chains and repair in
# one pass, the chains' routed delays moved the registers' clocks by up to
# 0.4 ns from the repair's estimates, and setup read 0.22 ns after repair
# and -0.15 ns after routing (lane-eco-3).
source $::env(PROJECT_ROOT)/flow/scripts/clock_balance.tcl
read_routed eco
eco_report "before the clock balance at $corners"
set corner [lindex $corners 0]
balance_report "before" $corner $macro_clock_lead
if {[balance_macro_taps $corner $macro_clock_lead $clock_balance_tolerance $macro_tap_reach 8] > 0} {
  read_routed_except eco [changed_nets]
  balance_report "after the macro taps" $corner $macro_clock_lead
}
set balance_refresh {read_routed_except eco [changed_nets]}
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
  set added [balance_clock_tree clk $clock_balance_buffer $clock_balance_tolerance \
    $macro_clock_lead $corner $clock_balance_max_chain $clock_balance_macro_tolerance $clock_pad_cells]
  legalise
  read_routed_except eco [changed_nets]
  balance_report "after pass $pass" $corner $macro_clock_lead
  if {$added == 0} break
}
eco_report "after the clock balance at $corners"
save_stage 5_3_clock.odb
