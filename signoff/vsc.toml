include = "signoff/vsc.limits.toml"
design = "design.json"
patience = 4

# the flow variant: the routed top (base) or its ECO (eco)
[vars]
variant = "base"

[files]
synth = "build/vsc/results/ihp-sg13g2/vsc/base/1_2_yosys.v"
odb = "build/vsc/results/ihp-sg13g2/vsc/$variant/6_final.odb"
gds = "build/vsc/results/ihp-sg13g2/vsc/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsc_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vsc_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.u_fifo.write_gray", "u_input_fifo.u_fifo.read_gray", "u_merger.u_output_fifo.u_fifo.write_gray", "u_merger.u_output_fifo.u_fifo.read_gray"]
reason = "Gray-coded pointers of the two clock-crossing FIFOs, registered before they cross (Specification, Units and pipeline)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_start_sync.request", "u_regs.u_start_sync.request_seen", "u_regs.u_bist_sync.request", "u_regs.u_bist_sync.request_seen", "u_regs.u_done_sync.request", "u_regs.u_done_sync.request_seen", "u_regs.u_bist_done_sync.request", "u_regs.u_bist_done_sync.request_seen", "u_regs.u_align_sync.request", "u_regs.u_align_sync.request_seen"]
reason = "toggle request and acknowledge of each pulse synchronizer, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_free", "u_reset_ctrl.core_running", "u_reset_ctrl.fabric_down"]
to = ["u_reset_ctrl.u_core_state_sync.stage1", "u_reset_ctrl.u_fabric_down_sync.stage1"]
reason = "levels of the reset handshake between the domains, each held until the other side has answered (Interface, Resets)"

# reset crossing inside core_clk, listed here because the crossings check
# takes no entry for it and judges no reset-domain crossing (entries of scheme
# synchroniser, reset and other fail with "matches no crossing that an earlier
# entry has not taken", also when placed ahead of every other entry). scheme
# synchroniser, modes func and mbist: u_reset_ctrl.core_running, cleared
# asynchronously by either reset pin, into u_reset_ctrl.u_running_sync.stage1.
# the converter and the lanes reset from registered copies of its output, so
# that their outputs into the crossings' core halves, which keep running until
# the fabric side resets them, change only on core_clk edges (Specification,
# Clocks, resets and modes). make crossing-check tests it.

# resets
# test_mode hands the reset pins straight to the flops, so these entries hold
# only in the modes that keep it at 0
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through a vsc_reset_sync in every domain that each reaches (Specification, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.fabric_down"]
to = ["u_reset_ctrl.u_core_link_sync.stage1", "u_reset_ctrl.u_core_link_sync.stage2"]
modes = ["func", "mbist"]
reason = "the fabric side resets the core halves of the crossings through u_core_link_sync, so both halves leave reset together (Interface, Resets)"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_regs.x0", "u_regs.y0", "u_regs.z0", "u_regs.pitch", "u_regs.size", "u_regs.ka", "u_regs.ke", "u_regs.qa", "u_regs.qe", "u_regs.r0", "u_regs.base", "u_regs.bounds", "u_regs.window"]
to = ["u_regs.cfg_x0", "u_regs.cfg_y0", "u_regs.cfg_z0", "u_regs.cfg_pitch", "u_regs.cfg_size", "u_regs.cfg_ka", "u_regs.cfg_ke", "u_regs.cfg_qa", "u_regs.cfg_qe", "u_regs.cfg_r0", "u_regs.cfg_base", "u_regs.bounds_snapshot", "u_regs.window_snapshot"]
reason = "the configuration is copied on the clock gate of the synchronized START pulse, and register writes wait until its acknowledge returns (Specification, Volume start)"

[[crossing]]
scheme = "qualified"
from = ["u_bist_sequencer.result"]
to = ["u_regs.bist_fail", "u_regs.bist_pass"]
reason = "the result is set before the finish pulse is sent and is taken on the synchronized finish event, no new test starts until then, and it resets only with the crossings' core half (Specification, Clocks, resets and modes)"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.u_fifo.g_entry[*].stored"]
to = ["u_input_fifo.head_data", "u_input_fifo.head_first"]
reason = "the head register loads a word only after the synchronized write pointer shows it written, and the word is not rewritten before the read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_merger.u_output_fifo.u_fifo.g_entry[*].stored"]
to = ["u_merger.u_output_fifo.vox_addr", "u_merger.u_output_fifo.vox_data", "u_merger.u_output_fifo.vox_strb"]
reason = "the vox_ port register loads a word only after the synchronized write pointer shows it written, and the word is not rewritten before the read pointer has passed it"

[[macro]]
name = "vsc_lane"
lef = "build/vsc_lane/results/ihp-sg13g2/vsc_lane/eco/vsc_lane.lef"
gds = "build/vsc_lane/results/ihp-sg13g2/vsc_lane/eco/6_final.gds"
lib = { slow = "build/vsc_lane/results/ihp-sg13g2/vsc_lane/eco/vsc_lane_slow.lib", typical = "build/vsc_lane/results/ihp-sg13g2/vsc_lane/eco/vsc_lane_typ.lib", fast = "build/vsc_lane/results/ihp-sg13g2/vsc_lane/eco/vsc_lane_fast.lib" }

# clocks, resets and test controls at the block edge
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# peak window of the sustained workload (band start to the end of the
# following refill), fed from the six taps at the die edge
[power]
mode = "func"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal2", 670.28, 10.0], ["TopMetal2", 1546.88, 10.0], ["TopMetal2", 2533.64, 10.0], ["TopMetal2", 670.28, 3590.66], ["TopMetal2", 1546.88, 3590.66], ["TopMetal2", 2533.64, 3590.66]]
sources.VSS = [["TopMetal2", 720.28, 10.0], ["TopMetal2", 1707.04, 10.0], ["TopMetal2", 2583.64, 10.0], ["TopMetal2", 720.28, 3590.66], ["TopMetal2", 1707.04, 3590.66], ["TopMetal2", 2583.64, 3590.66]]
