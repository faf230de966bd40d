source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
eco_load 5_3_eco_setup.odb
read_snapshot $build/eco_snapshot.tcl
router_data

# hold at the fast corner
# Nets changed by the setup step have placement estimates here.
read_routed_except eco [changed_nets]
eco_report "before hold repair at $corners"
repair_timing -hold -hold_margin $eco_hold_margin
legalise
save_stage 5_3_eco_hold.odb
