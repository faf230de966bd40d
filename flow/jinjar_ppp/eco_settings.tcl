# routed ECO of the top
# Settings here are read by the ECO's sessions alone, after settings.tcl, so
# that a change reruns the ECO and not the floorplan.

# The routed limit check reads the capacitance 3% high, since sign-off read
# up to 1% more than the flow's extraction on the lane's routed nets
# (lane-signoff-5: 303.3 fF against a limit of 300 fF, under it in the flow).
set eco_limit_cap_scale 1.03

# Clock taps on the routed tree (top_eco_clock.tcl): a lane or FIFO port
# further than the tolerance from its target at slow gets pad buffers of
# these cells at its clock buffer's input, at most clock_pad_max of them,
# or a lane fewer delay buffers in its chain. A single sg13g2_buf_2 moved a
# lane pin by 0.14 ns and a FIFO port by 0.11 ns in a trial on the routed
# top of release-6, so the cell is chosen by its measured delay.
set clock_tap_tolerance 0.04
set clock_pad_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set clock_pad_max 6
# Every clock sink, the lanes' SRAM pins by the lane view's shortest clock
# path included, is held within clock_skew_aim of the latest register, and
# the stage stops when its estimate after the taps is over clock_skew_limit.
# Flat timing on sign-off's parasitics read release-13b's skew 0.047 ns
# wider than this stage's estimate, and the targets allow 0.7 ns.
set clock_skew_aim 0.57
set clock_skew_limit 0.64
# A leaf of the free tree whose latest register is more than
# clock_tail_limit after the top's mean moves up its branch to the net that
# brings it closest to clock_tail_aim after the mean, and no more than
# clock_tail_floor before it, within clock_tail_reach um (top_eco_clock.tcl).
# One step up a branch gains 0.13 to 0.15 ns at slow, so a floor under the
# mean lets leaves 0.12 to 0.15 ns late move too.
set clock_tail_limit 0.12
set clock_tail_reach 150
set clock_tail_aim 0.05
set clock_tail_floor 0.08
