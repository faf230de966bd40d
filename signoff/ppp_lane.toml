include = "signoff/ppp_lane.limits.toml"
design = "designs/ppp_lane.json"

[vars]
stage = "6_final"

[files]
synth = "build/flow/ppp_lane/1_synth.v"
odb = "build/flow/ppp_lane/$stage.odb"
gds = "build/flow/ppp_lane/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the lane is tested inside the top's bench, whose FIFO holds this macro
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# lane ports: registered on both sides of the channel, 4.0 ns outside share
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[mode]]
name = "func"
sdc = ["constraints/ppp_lane.sdc"]
vars = { PPP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ppp_lane.sdc"]
vars = { PPP_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/ppp_lane.sdc"]
vars = { PPP_MODE = "bist" }

# the lane receives its reset already synchronised, so only the top reads test_mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchroniser of its own, and test_mode is declared so that the lane ports match the top's test ports"

# scan is stitched by the flow into the ports that the RTL declares
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis into the declared scan ports"

# Over 10,000 cells the kit's extra rules are left out, as at a release.
[decks]
extra_rules = false
