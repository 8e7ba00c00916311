# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_h.cmd_req", "u_ahb.u_h.ev_ack", "u_ahb.u_rx.cmd_ack", "u_ahb.u_rx.ev_req"]
reason = "request and acknowledge levels of the four-phase command and event channels, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst.u_rx_rst_sync.u_sync.sync_stage2_q"]
gated_by = ["test_mode"]
reason = "the rx_clk domain's reset state, read on hclk as STATUS.RXRST; test mode holds it at reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_h.cmd_set", "u_ahb.u_h.cmd_addr", "u_ahb.u_h.cmd_wdata", "u_ahb.u_h.cmd_write"]
reason = "command words held on hclk from the request's rise until its acknowledge is seen; the rx side takes them only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_rx.ev_data", "u_ahb.u_rx.rsp_rdata", "u_ahb.u_rx.rsp_error"]
reason = "event bits, read responses and the response error held on rx_clk under the event request and the command acknowledge; the hclk side takes them only with the synchronized level"

# RETIMED
# The rtl check of the first sign-off run named 286 registers whose next state differs from
# the RTL, all of them in the groups below; the slope unit's other 1,786 registers are proved.
[[retimed]]
registers = ["u_slope.kind_*", "u_slope.u_vec.valid_q*", "u_slope.u_vec.out_valid",
    "u_slope.phi*", "u_slope.toff_*", "u_slope.post_*",
    "u_slope.r_mag*", "u_slope.delta*", "u_slope.theta_*", "u_slope.cos_*", "u_slope.sin_*"]
reason = "the shared vectoring CORDIC's valid bit in each row equals the OR of that row's request kinds (C, R and S are issued one at a time, and a final request is always an R or an S), so a row whose valid bit differs from its kinds, or that holds two kinds, is unreachable from reset; synthesis merged the valid and kind rows on that ground and dropped the 'valid and kind' terms from the loads of the slope, timing offset and post-probe result registers, whose next states then differ from the RTL only in those unreachable states"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite burst type and protection carry nothing that this slave needs; the interface notes say so"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a 32-bit word, so the byte address bits are not decoded, and sequential and non-sequential transfers are served alike"

# EXTRA BENCHES
[[extra_bench]]
top = "ubr_wait_tb"
files = ["model/ubr_model_pkg.sv", "tb/ubr_tb_pkg.sv", "tests/ubr_wait_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# DECKS
# Over 10,000 cells the kit's extra rules take over an hour on one core for this die; the
# main, front-end, back-end and well decks run in full, as at a release.
[decks]
extra_rules = false

