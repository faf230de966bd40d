source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
eco_load $eco_input
extract_routed eco
