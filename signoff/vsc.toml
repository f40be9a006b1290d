include = "signoff/vsc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vsc/results/ihp-sg13g2/vsc/base/1_2_yosys.v"
odb = "build/vsc/results/ihp-sg13g2/vsc/base/6_final.odb"
gds = "build/vsc/results/ihp-sg13g2/vsc/base/6_final.gds"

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

[[macro]]
name = "vsc_lane"
lef = "build/vsc_lane/results/ihp-sg13g2/vsc_lane/base/vsc_lane.lef"
gds = "build/vsc_lane/results/ihp-sg13g2/vsc_lane/base/6_final.gds"
lib = { slow = "build/vsc_lane/results/ihp-sg13g2/vsc_lane/base/vsc_lane_slow.lib", typical = "build/vsc_lane/results/ihp-sg13g2/vsc_lane/base/vsc_lane_typ.lib", fast = "build/vsc_lane/results/ihp-sg13g2/vsc_lane/base/vsc_lane_fast.lib" }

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
sources.VDD = [["TopMetal2", 670.28, 10.0], ["TopMetal2", 1558.40, 10.0], ["TopMetal2", 2556.68, 10.0], ["TopMetal2", 670.28, 3643.58], ["TopMetal2", 1558.40, 3643.58], ["TopMetal2", 2556.68, 3643.58]]
sources.VSS = [["TopMetal2", 720.28, 10.0], ["TopMetal2", 1718.56, 10.0], ["TopMetal2", 2606.68, 10.0], ["TopMetal2", 720.28, 3643.58], ["TopMetal2", 1718.56, 3643.58], ["TopMetal2", 2606.68, 3643.58]]
