set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 5_route.odb
set_propagated_clock [all_clocks]

# filler
# Decap was placed before detailed routing, so plain fill closes the rows.
filler_placement $fill_masters
source $::env(PROJECT_ROOT)/flow/scripts/open_gaps.tcl
open_wide_gaps 6.0
connect_supplies
check_placement -verbose

save_stage 6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# reports
# Sign-off times one corner a session, so only the slow corner is reported
# here.
source $root/flow/scripts/extract.tcl
extract_routed
set reports $build/reports
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/6_setup.txt
report_checks -path_delay min -scenes slow -group_path_count 5 > $reports/6_hold.txt
report_clock_skew > $reports/6_skew.txt
report_design_area
