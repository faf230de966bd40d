# routed ECO of the lane
# Nets still over a slew or capacitance limit on routed parasitics after
# repair_design get a buffer of this cell next to their driver: in
# lane-signoff-4, 13 pins were over the slew limit at slow (worst 4.73 ns on
# u_dump/_1062_/B_N) and 16 over 300 fF (worst 354 fF on
# u_hist_access/addr[6]).
set eco_limit_buffer sg13g2_buf_8

# Clock tree balance on routed parasitics (clock_balance.tcl): a chain of
# these buffers at the input of each branch that is early at slow by more
# than the tolerance, in up to two passes.
set clock_balance_buffer sg13g2_buf_8
set clock_balance_tolerance 0.06
set clock_balance_passes 2
set clock_balance_max_chain 16
