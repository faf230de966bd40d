include = "signoff/jinjar_ppp.limits.toml"
design = "designs/jinjar_ppp.json"
patience = 4

# The routed lane's views; the early run in CI takes the placed lane's.
[vars]
lane_views = "build/flow/ppp_lane/views"
lane_lef = "build/flow/ppp_lane/views/ppp_lane_antenna.lef"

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
# The routed lane's abstract with the gate area behind each input, which the
# flow's abstract leaves out; its pins equal the placed lane's, with which the
# top was placed and routed, and both obstruct Metal1 to TopMetal1.
lef = "$lane_lef"
gds = "build/flow/ppp_lane/6_final.gds"
lib = { slow = "$lane_views/ppp_lane_slow.lib", typical = "$lane_views/ppp_lane_typ.lib", fast = "$lane_views/ppp_lane_fast.lib" }
report = "build/signoff/ppp_lane/report.json"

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

# No register takes write data above bit 15.
[[allow]]
what = "unread_input"
names = ["rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "the register map's write data is 16 bits wide; the upper half of rp_wdata is ignored, as the interface states"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge", "u_reg_handshake.request"]
reason = "request and acknowledge levels of the register handshake, each through a two-flop ppp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_handshake.held_addr", "u_reg_handshake.held_wdata", "u_reg_handshake.held_write"]
reason = "held in reg_clk from the start of a transfer until the core has seen the request low, and read in clk only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
to = ["u_reg_handshake.answer"]
reason = "held in clk while acknowledge is high, and captured in reg_clk only once the synchronised acknowledge is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.meta", "u_reg_reset_sync.stable"]
reason = "asynchronous assertion, release through the register port's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.stable", "u_reg_handshake.u_core_reset_sync.meta", "u_reg_handshake.u_core_reset_sync.stable"]
reason = "asynchronous assertion, release through the core reset synchroniser in clk and its copy in reg_clk"
