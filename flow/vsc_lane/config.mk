REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist

export DESIGN_NAME = vsc_lane
export DESIGN_NICKNAME = vsc_lane
export PLATFORM = ihp-sg13g2

# sources and constraints
# the lane's own modules only, so that a change to a top-level module leaves
# the lane's build standing
LANE_MODULES = vsc_bank_map vsc_clock_gate vsc_csa vsc_interpolator vsc_lane \
  vsc_output_queue vsc_row_setup vsc_row_walker vsc_seed_table \
  vsc_setup_multiplier vsc_sram_2p vsc_stepper vsc_window
export VERILOG_FILES ?= $(foreach m,$(LANE_MODULES),$(REPO)/rtl/$(m).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO)/constraints/vsc_lane_func.sdc
export VSC_SDC = $(SDC_FILE)
export VSC_FLOW = 1
export REPO_FLOW = $(REPO)/flow

# memory views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# synthesis
export SYNTH_HIERARCHICAL = 1
# units above this size in nand2 equivalents keep their hierarchy. smaller
# modules (carry-save rows, wrappers) are flattened so that constants and
# unused bits propagate through them.
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export DIE_AREA = 0 0 1390.56 1780.38
export CORE_AREA = 4.8 3.78 1385.76 1776.60
export MACRO_KEEPOUT = 20
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(REPO)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(REPO)/flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(REPO)/flow/common/scan_replace.tcl
export SCAN_FIRST_PORT = 0
export MACRO_PLACEMENT_TCL = $(REPO)/flow/vsc_lane/macros.tcl
export POST_MACRO_PLACE_TCL = $(REPO)/flow/vsc_lane/keepouts.tcl
export PDN_TCL = $(REPO)/flow/vsc_lane/pdn.tcl
export TRUNK_CORRIDOR = 100
export POST_PDN_TCL = $(REPO)/flow/vsc_lane/corridor.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO)/flow/vsc_lane/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(REPO)/flow/vsc_lane/antennas.tcl

# clock tree and repair
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(REPO)/flow/common/sram_clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(REPO)/flow/common/post_cts.tcl
# sign-off extracts the slow corner at 1.12 times the rule deck's capacitance
# and the fast one at 0.88, which the flow's estimate does not, so repair
# aims past zero (the first routed lane lost 0.67 ns of setup and 0.12 ns of
# hold between the flow's final report and sign-off).
export HOLD_SLACK_MARGIN = 0.15
# slew and capacitance are repaired to 20% inside the limits for the same reason
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.5
export TNS_END_PERCENT = 100

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/vsc_lane/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
