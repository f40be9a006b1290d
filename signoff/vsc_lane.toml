include = "signoff/vsc_lane.limits.toml"
design = "designs/vsc_lane.json"

# the flow's work folder, so that a second build can be judged beside the
# first, and the flow variant: the routed lane (base) or its ECO (eco)
[vars]
work = "build/vsc_lane"
variant = "eco"

[files]
synth = "$work/results/ihp-sg13g2/vsc_lane/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/vsc_lane/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/vsc_lane/$variant/6_final.gds"

# the ECO only sizes cells and adds buffers, delay cells and diodes to the
# routed lane, which keeps its pins and outline
[frozen]
start = "$work/results/ihp-sg13g2/vsc_lane/base/6_final.odb"
keep = ["ports", "pins", "outline", "logic"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vsc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsc_lane_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vsc_lane_mbist.sdc"]

# the lane alone at its own ports, for what the top's sequencer cannot reach:
# macro words written through one port and read through the other, and a
# window write right after a reset with core_clk stopped
[[extra_bench]]
top = "vsc_lane_ports_tb"
files = ["tb/vsc_lane_ports_tb.sv"]
plusargs = ["+test=ports"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# lane budgets: each lane port is registered on both sides, so 4.0 ns of
# the 10 ns period is left to the top side and its wire
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# peak window of the sustained workload (band start to the end of the
# following refill)
[power]
mode = "func"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# the window spans 14 beams, so the bank map needs only the four low bits of
# the beam offset a0 - b(q). the port carries the whole signed b(q) of the
# interface, which the top also uses for the distributor.
[[allow]]
what = "unread_input"
names = ["ctl_win_base[4]", "ctl_win_base[5]", "ctl_win_base[6]"]
reason = "only the low four bits of a0 - b(q) select a bank and pair inside the 14-beam window"

# the lane's reset comes from the top's release register for this lane,
# which is clocked by core_clk, so the release is synchronous at the lane pin
# and timed by the lane's maximum delay on core_rst_n. only the assertion is
# asynchronous, and it needs no synchronizer inside the lane.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "released by the top's per-lane register on core_clk (interface, Resets); assertion asynchronous by design"
