# routed ECO of the lane
# Settings here are read by the ECO's sessions alone, after settings.tcl, so
# that a change reruns the ECO and not the floorplan.

# Nets still over a slew or capacitance limit on routed parasitics after
# repair_design get a buffer of this cell next to their driver: in
# lane-signoff-4, 13 pins were over the slew limit at slow (worst 4.73 ns on
# u_dump/_1062_/B_N) and 16 over 300 fF (worst 354 fF on
# u_hist_access/addr[6]). The check reads the capacitance 3% high, since
# sign-off read 303.3 fF where the flow read under 300 fF (lane-signoff-5).
set eco_limit_buffer sg13g2_buf_8
set eco_limit_cap_scale 1.03

# Clock tree balance on routed parasitics (clock_balance.tcl, in the stage
# route_eco_clock.tcl before the ECO): a chain of these buffers at the input
# of each branch that is early at slow by more than the tolerance, in up to
# two passes. With sg13g2_buf_8, the legaliser
# spread a chain's buffers up to 100 um apart in the dense east half, and
# the routed chain came out 0.4 ns slower than estimated (lane-signoff-5);
# the narrower sg13g2_buf_2 finds places closer together. With the channel
# trees (cts.tcl) the routed registers came within 0.14 ns at slow before
# any chain, and chains for a tolerance of 0.06 or 0.10 ns widened that to
# 0.20 or 0.16 ns, their estimated delays being off by as much as they were
# to correct (run record "Lane channel trees"); the balance now acts only on
# a branch early by more than 0.15 ns.
set clock_balance_buffer sg13g2_buf_2
set clock_balance_tolerance 0.15
set clock_balance_passes 2
set clock_balance_max_chain 16
# A macro's clock buffer is held closer: pad buffers of these cells bring
# the macro pin within this of the latest register less the planned lead
# (balance_pad in clock_balance.tcl).
set clock_balance_macro_tolerance 0.04
set clock_pad_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

# Margins of the ECO's repair. Setup missed by 0.107 ns (5 endpoints) and
# hold by 0.006 ns (1 endpoint) in lane-signoff-5 after repair to 0.05 and
# 0.03 ns.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
