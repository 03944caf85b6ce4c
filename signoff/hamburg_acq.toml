include = "signoff/hamburg_acq.limits.toml"
design = "design.json"

# the flow's build folder; another can be named with -D flow=DIR
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/hamburg_acq.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# the kit's extra rules run on one core for hours at this size; a release run also leaves them out
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/hamburg_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hamburg_acq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 20

[[timing.port]]
name = "lane_word*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*clk*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "hresetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "hresetn"]
reason = "asynchronous reset ports, released through a two-flop reset synchronizer in each domain they clear"

[[crossing]]
scheme = "synchroniser"
from = ["lane_rst_n*"]
to = ["g_lane*.u_capture_sync.*", "g_lane*.u_core_view_sync.*"]
reason = "a lane reset stops its lane's capture and empties the lane in the core as data, so it passes a two-flop synchronizer at both edges in the lane clock and in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_rx.write_gray"]
reason = "lane write pointers in Gray code, into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.sts_ack", "u_ahb_regs.sts_ready", "u_core_regs.cfg_ack", "u_core_regs.cfg_need", "u_core_regs.sts_req"]
reason = "level request and acknowledge of the settings and status transfers, and the hclk side's status ready flag after a core reset"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane_rx.entry"]
reason = "buffer entries, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_data", "u_core_regs.sts_hold"]
reason = "holding registers, stable while the request is up and copied once the synchronized request arrives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis, in the layout"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and always answers OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every register is one 32-bit word, so the byte address and the transfer size are not decoded, and sequential and non-sequential transfers are served alike"

[[fault]]
patch = "tests/cases/lane_bit_dropped.patch"
fails = "bench"

# release 2.1's power target, a tenth below release 2.0's 158.5 mW at the typical corner
[[goal]]
figure = "power_mw"
max = 142.6
