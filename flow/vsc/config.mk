REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_BASE = $(REPO)/build/vsc_lane/results/ihp-sg13g2/vsc_lane/base
LANE_FINAL = $(REPO)/build/vsc_lane/results/ihp-sg13g2/vsc_lane/eco
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist

export DESIGN_NAME = vsc
export DESIGN_NICKNAME = vsc
export PLATFORM = ihp-sg13g2

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(REPO)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = vsc_lane
export SYNTH_CANONICALIZE_TCL = $(REPO)/flow/vsc/synth_blackbox.tcl
export SDC_FILE = $(REPO)/constraints/vsc_func.sdc
export VSC_SDC = $(SDC_FILE)
export VSC_FLOW = 1
export REPO_FLOW = $(REPO)/flow

# lane views, written one corner a session
# the top is placed, its tree built and routed on the views of the lane's own
# build, so that it need not wait for the lane's ECO. the ECO keeps the lane's
# ports, pins and outline, so its LEF is the same, and the top streams the
# ECO's GDS and is signed off on the ECO's views.
# the SRAM views only let synthesis read the lane's sources, which it then
# leaves as a black box.
export ADDITIONAL_LEFS = $(wildcard $(LANE_BASE)/vsc_lane.lef)
export ADDITIONAL_GDS = $(LANE_FINAL)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(wildcard $(LANE_BASE)/vsc_lane_slow.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(wildcard $(LANE_BASE)/vsc_lane_fast.lib)
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(wildcard $(LANE_BASE)/vsc_lane_typ.lib)
export CORNERS = slow fast

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# floorplan
export DIE_AREA = 0 0 3253.92 3600.66
export CORE_AREA = 0 0 3253.92 3600.66
export LANE_WIDTH = 1390.56
export LANE_HEIGHT = 1780.38
export LANE_CHANNEL = 39.9
export BUS_BAND = 80.16
export REMOVE_ABC_BUFFERS = 1
export LAYER_PARASITICS_FILE = $(REPO)/flow/vsc/parasitics.tcl
export MAKE_TRACKS = $(REPO)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(REPO)/flow/vsc/fastroute.tcl
export POST_FLOORPLAN_TCL = $(REPO)/flow/common/scan_replace.tcl
export SCAN_FIRST_PORT = 12
export MACRO_PLACEMENT_TCL = $(REPO)/flow/vsc/lanes.tcl
export POST_MACRO_PLACE_TCL = $(REPO)/flow/vsc/keepouts.tcl
export PDN_TCL = $(REPO)/flow/vsc/pdn.tcl
export TRUNK_CORRIDOR = 80
export TRUNK_WIDTH = 40
export TRUNK_SLIT = 5
export UNDER_TRUNK_WIDTH = 5
export POST_PDN_TCL = $(REPO)/flow/vsc/trunks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO)/flow/vsc/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(REPO)/flow/vsc/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/vsc/global_place.tcl
# the tied pins are reset inputs of constant value, with no fanout limit in
# the kit's Liberty or the constraints. groups of 16 in 40 um bins kept 1,171
# of 5,415 tie cells against 1,507 for groups of 8, since most bins held
# fewer than 16 pins, so the bins are 60 um, for the utilization target.
export TIE_SHARE_BIN = 60
export TIE_SHARE_GROUP = 16
export PRE_DETAIL_PLACE_TCL = $(REPO)/flow/common/supplies.tcl

# clock tree and repair
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# the port registers sit at the lane pins on both edges of the spine, and an
# unbounded leaf of them missed the clock slew limit
export CTS_CLUSTER_DIAMETER = 80
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(REPO)/flow/common/post_cts.tcl
# the tree builder puts registers of u_distributor's gated write clock that
# lie over a millimetre apart on one leaf buffer, whose clock slew then misses
# the limit. such leaves are split before the repair after the tree.
export CLOCK_LEAF_SPAN = 600
# registers on a trunk net over 150 um from its buffer get a buffer of their
# own, since the trunk's wire gave them up to 445 ps of clock slew
export CLOCK_TRUNK_REACH = 150
export POST_CTS_REPAIR_DESIGN = 1
export CLOCK_BALANCE = fabric_clk core_clk
export CLOCK_BALANCE_CELL = sg13g2_buf_4
# sign-off's slow corner scales capacitance by 1.12, so electrical repair
# keeps 20% in hand. the lane's 0.15 ns hold margin would put thousands of
# delay cells on the lanes' inputs.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.3
export TNS_END_PERCENT = 100

# routing and finishing
# the router's overflow iterations: the global route of the top ECO's placement
# still overflowed by one track on 14 gcells at the flow's 30 (407, 72, 40, 19,
# 18 and 14 every five), all in the spine where the channels enter it
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/vsc/global_route.tcl
# the flow's own repair after global route reroutes incrementally, which
# ran for over half an hour without an end on the top. the hook repairs and
# then routes the whole top again.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(REPO)/flow/vsc/route_repair.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
