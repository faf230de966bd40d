source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
eco_load $eco_input
write_snapshot $build/eco_snapshot.tcl
read_snapshot $build/eco_snapshot.tcl

# slew, capacitance and setup at the slow corner
# Cells in eco_dont_use are kept out of this repair: in the lane, fanout
# buffers of the smallest size were timed on placement estimates and took
# 2.4 ns once routed round the macro column.
set_dont_use [concat $dont_use_cells $eco_dont_use]
read_routed eco
eco_report "before repair at $corners"
repair_design
# Buffer removal is skipped: on a routed database it crashed in the global
# router's pin lookup (signal 11 in makeBufferedNetGroute).
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal
legalise
save_stage 5_3_eco_setup.odb
