# routed ECO of the top
# Settings here are read by the ECO's sessions alone, after settings.tcl, so
# that a change reruns the ECO and not the floorplan.

# The routed limit check reads the capacitance 3% high, since sign-off read
# up to 1% more than the flow's extraction on the lane's routed nets
# (lane-signoff-5: 303.3 fF against a limit of 300 fF, under it in the flow).
set eco_limit_cap_scale 1.03
