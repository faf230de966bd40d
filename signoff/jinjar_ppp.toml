include = "signoff/jinjar_ppp.limits.toml"
design = "designs/jinjar_ppp.json"
patience = 4

# The routed lane's views; the early run in CI takes the placed lane's.
[vars]
lane_views = "build/flow/ppp_lane/views"

[files]
synth = "build/flow/jinjar_ppp/1_synth.v"
odb = "build/flow/jinjar_ppp/6_final.odb"
gds = "build/flow/jinjar_ppp/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the hardened lane, placed four times
[[macro]]
name = "ppp_lane"
lef = "$lane_views/ppp_lane.lef"
gds = "build/flow/ppp_lane/6_final.gds"
lib = { slow = "$lane_views/ppp_lane_slow.lib", typical = "$lane_views/ppp_lane_typ.lib", fast = "$lane_views/ppp_lane_fast.lib" }
report = "build/signoff/ppp_lane"

# scan ports in every mode, against the clock of their chain
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# in shift both clocks run at 40 ns, and the functional ports keep their budgets
[[timing.port]]
name = "bf*"
modes = ["shift"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[mode]]
name = "func"
sdc = ["constraints/jinjar_ppp.sdc"]
vars = { PPP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/jinjar_ppp.sdc"]
vars = { PPP_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/jinjar_ppp.sdc"]
vars = { PPP_MODE = "bist" }

# scan is stitched by the flow into the ports that the RTL declares
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis into the declared scan ports"

# Over 10,000 cells the kit's extra rules are left out, as at a release.
[decks]
extra_rules = false
