source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
eco_load $eco_input
write_snapshot $build/eco_snapshot.tcl
read_snapshot $build/eco_snapshot.tcl
router_data

# slew, capacitance and setup at the slow corner
# Cells in eco_dont_use are kept out of this repair: in the lane, fanout
# buffers of the smallest size were timed on placement estimates and took
# 2.4 ns once routed round the macro column.
set_dont_use [concat $dont_use_cells $eco_dont_use]
read_routed eco
eco_report "before repair at $corners"
# Nets whose pins changed have placement estimates from here on (none in the
# input; the clock chains of the lane are routed by a stage of their own).
set ::balance_pin_origin {}
repair_design
# Setup repair is kept off these buffers: without that it took 17 of 27 out
# again in a trial on the first routed top.
# The limits are checked on parasitics eco_limit_cap_scale times the
# extracted ones, because sign-off read up to 1% more capacitance on some
# routed nets than the flow's extraction (303.3 fF against a limit of 300 fF
# in lane-signoff-5, where the flow read under 300 fF).
if {[info exists eco_limit_buffer]} {
  read_routed_except eco [changed_nets] $eco_limit_cap_scale
  set limit_cells [buffer_violators $eco_limit_buffer $build/reports/eco_limit_violators.rpt]
  read_routed_except eco [changed_nets]
  if {[llength $limit_cells] > 0} {
    set_dont_touch $limit_cells
  }
}
# Buffer removal is skipped: on a routed database it crashed in the global
# router's pin lookup (signal 11 in makeBufferedNetGroute).
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal
if {[info exists limit_cells] && [llength $limit_cells] > 0} {
  unset_dont_touch $limit_cells
}
eco_report "after repair at $corners, on estimates for the changed nets"
legalise
save_stage 5_3_eco_setup.odb
