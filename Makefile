export TMPDIR = /tmp

CORES = 8
# the flow's own makefile must run serially: in parallel it reaches the
# floorplan's constraint copy before the step that writes it
ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile NUM_CORES=$(CORES)
LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vsc_lane/config.mk WORK_HOME=$(CURDIR)/build/vsc_lane
# the top's flow runs with address randomization off (flow/common/openroad_fixed.sh)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vsc/config.mk WORK_HOME=$(CURDIR)/build/vsc OPENROAD_EXE=$(CURDIR)/flow/common/openroad_fixed.sh
LANE_RESULTS = build/vsc_lane/results/ihp-sg13g2/vsc_lane/base
LANE_FINAL = build/vsc_lane/results/ihp-sg13g2/vsc_lane/eco
TOP_RESULTS = build/vsc/results/ihp-sg13g2/vsc/base
TOP_VARIANT = eco3
OPENROAD = openroad -no_init -no_splash -exit

.PHONY: lane-place lane lane-views top-views handoff top-place top floorplan-check floorplan-check-lane floorplan-check-top synth-count

lane-place:
	$(LANE_FLOW) place

lane:
	$(LANE_FLOW)

# sign-off's extraction of the lane's own build, for its ECO
.PHONY: lane-parasitics
lane-parasitics:
	signoff run signoff/vsc_lane.toml -D variant=base --only parasitics --out build/signoff/vsc_lane_base

# timing and electrical ECO on the routed lane, written as the flow variant
# eco beside it. run it after lane-parasitics: on the flow's own extraction
# its repair fell 0.05 ns short of sign-off at the slow corner.
.PHONY: lane-eco
lane-eco: ECO_PARASITICS = build/signoff/vsc_lane_base/parasitics
lane-eco:
	$(LANE_FLOW) FLOW_VARIANT=eco ECO_PARASITICS=$(CURDIR)/$(ECO_PARASITICS) ECO_MACRO_OUTPUT_CAP=64e-15 ECO_DONT_USE=sg13g2_buf_1 RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(LANE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	$(MAKE) lane-eco-antennas

# the ECO's antenna rounds: the strict antenna check of its GDS and, where a
# gate is over the limit, a diode beside it on each of its input nets (for a
# gate inside an SRAM, a buffer that drives the SRAM's pin alone), in a round
# of the ECO on its own database (no parasitics, no repair), whose changed
# nets are routed again. the router's antenna check does not see these
# gates, whose drivers join them only above the layers that reach them. a
# second round follows a first that changed anything. a round runs only for
# gates in the level's own cell (a gate inside a hardened block is the
# block's), and antenna-strict-lane judges the result.
LANE_ECO_ANTENNAS = build/antenna/vsc_lane_eco
.PHONY: lane-eco-antennas
lane-eco-antennas:
	for round in 1 2; do \
	  scripts/antenna_strict.sh $(LANE_FINAL)/6_final.gds vsc_lane $(LANE_ECO_ANTENNAS)/round$$round 4; \
	  test $$? -lt 2 && test -f $(LANE_ECO_ANTENNAS)/round$$round/points.txt || exit 1; \
	  grep -q '^vsc_lane ' $(LANE_ECO_ANTENNAS)/round$$round/points.txt || exit 0; \
	  $(LANE_FLOW) FLOW_VARIANT=eco ECO_FROM=eco ECO_ANTENNA_ONLY=1 ECO_ANTENNA_POINTS=$(CURDIR)/$(LANE_ECO_ANTENNAS)/round$$round/points.txt ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/common/eco_strict_antennas.tcl RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_antennas$$round run && \
	  $(LANE_FLOW) FLOW_VARIANT=eco do-6_report do-gds || exit 1; \
	done

# one session for each corner, so that no view takes another corner's delays.
# the top is built on the views of the lane's own build and signed off on the
# ECO's.
.PHONY: lane-views-base
lane-views-base:
	LEVEL=vsc_lane VARIANT=base CORNER=slow $(OPENROAD) flow/common/views.tcl
	LEVEL=vsc_lane VARIANT=base CORNER=fast $(OPENROAD) flow/common/views.tcl
	LEVEL=vsc_lane VARIANT=base CORNER=typ $(OPENROAD) flow/common/views.tcl

lane-views:
	LEVEL=vsc_lane VARIANT=eco CORNER=slow $(OPENROAD) flow/common/views.tcl
	LEVEL=vsc_lane VARIANT=eco CORNER=fast $(OPENROAD) flow/common/views.tcl
	LEVEL=vsc_lane VARIANT=eco CORNER=typ $(OPENROAD) flow/common/views.tcl

top-views:
	LEVEL=vsc VARIANT=$(TOP_VARIANT) CORNER=slow $(OPENROAD) flow/common/views.tcl
	LEVEL=vsc VARIANT=$(TOP_VARIANT) CORNER=fast $(OPENROAD) flow/common/views.tcl
	LEVEL=vsc VARIANT=$(TOP_VARIANT) CORNER=typ $(OPENROAD) flow/common/views.tcl

# hand-off files of each level: GDS, LEF, Liberty for each corner, netlist,
# sign-off's SPEF of each corner, the constraints of every mode, the grid
# table and the IR and current-density reports. it reads both levels'
# sign-off folders, so it runs after both sign-off runs.
HANDOFF = build/handoff
SIGNOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

handoff: lane-views top-views
	for entry in vsc_lane:eco vsc:$(TOP_VARIANT); do \
	  level=$${entry%:*}; variant=$${entry#*:}; \
	  results=build/$$level/results/ihp-sg13g2/$$level/$$variant; \
	  signoff=build/signoff/$$level; \
	  mkdir -p $(HANDOFF)/$$level/ir || exit 1; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	  cp $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_typ.lib $$results/$${level}_fast.lib $(HANDOFF)/$$level/ || exit 1; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc constraints/$${level}_mbist.sdc $(HANDOFF)/$$level/ || exit 1; \
	  for corner in $(SIGNOFF_CORNERS); do \
	    cp $$signoff/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	  cp $$signoff/ir/VDD.log $$signoff/ir/VSS.log $$signoff/ir/VDD.voltage.csv $$signoff/ir/VSS.voltage.csv \
	    $$signoff/ir/VDD.current.csv $$signoff/ir/VSS.current.csv $(HANDOFF)/$$level/ir/ || exit 1; \
	  LEVEL=$$level ODB=$$results/6_final.odb OUT=$(HANDOFF)/$$level/$${level}_grid.txt \
	    $(OPENROAD) -threads 2 scripts/grid_table.tcl || exit 1; \
	done
	python3 scripts/ir_sum.py build/signoff/vsc_lane build/signoff/vsc > $(HANDOFF)/ir_sum.txt; ir=$$?; \
	python3 scripts/em_check.py build/signoff/vsc_lane build/signoff/vsc > $(HANDOFF)/em_check.txt; em=$$?; \
	tail -n 1 $(HANDOFF)/ir_sum.txt $(HANDOFF)/em_check.txt; \
	test $$ir -eq 0 && test $$em -eq 0

# timing and electrical ECO on the routed top, on sign-off's extraction of it
# (variant eco). the repair times the top's own chain inputs for setup too
# (VSC_ECO) and leaves slew and capacitance to the flow's own repairs, a
# delay cell goes on each hold endpoint that the repair leaves, the flow's
# repair diodes are taken out and put back where the final route needs them,
# and the changed nets are routed incrementally. a listing pass names them,
# so that their wires go before the incremental global route starts. buffer
# removal stays off, because its slew estimate crashed the setup repair
# (signal 11 in Resizer::stitchTrees) on this database.
.PHONY: top-parasitics top-eco
top-parasitics:
	signoff run signoff/vsc.toml -D variant=base --only parasitics --out build/signoff/vsc_base

top-eco: ECO_PARASITICS = build/signoff/vsc_base/parasitics
TOP_ECO = $(TOP_FLOW) FLOW_VARIANT=eco ECO_FROM=base VSC_ECO=1 ECO_REPAIR_DESIGN=0 SKIP_BUFFER_REMOVAL=1 ECO_PARASITICS=$(CURDIR)/$(ECO_PARASITICS) HOLD_SLACK_MARGIN=0.02 ECO_ROUTE_TCL=$(CURDIR)/flow/vsc/fastroute.tcl ECO_ROUTE_ARGS=-allow_congestion ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/vsc/eco_diodes.tcl ECO_POST_REPAIR_TCL=$(CURDIR)/flow/common/hold_pins.tcl ECO_CHANGED_NETS=$(CURDIR)/build/vsc/eco_changed_nets.txt RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl
top-eco:
	rm -f build/vsc/eco_changed_nets.txt
	$(TOP_ECO) ECO_PREVIEW=1 RUN_LOG_NAME_STEM=6_0_eco_listing run
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_eco run
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# a second round on sign-off's extraction of the first (variant eco2). the
# first round's route and antenna diodes lengthened a chain input's path by
# 0.14 ns against its estimate, and the delay cells on such paths are swapped
# for shorter ones where hold allows, up to 0.15 ns of setup
# (flow/vsc/eco_scan_heads.tcl).
.PHONY: top-eco-parasitics top-eco2
top-eco-parasitics:
	signoff run signoff/vsc.toml -D variant=eco --only parasitics --out build/signoff/vsc_eco

top-eco2: ECO_PARASITICS = build/signoff/vsc_eco/parasitics
TOP_ECO2 = $(TOP_FLOW) FLOW_VARIANT=eco2 ECO_FROM=eco VSC_ECO=1 ECO_REPAIR_DESIGN=0 SKIP_BUFFER_REMOVAL=1 ECO_PARASITICS=$(CURDIR)/$(ECO_PARASITICS) HOLD_SLACK_MARGIN=0.02 ECO_ROUTE_TCL=$(CURDIR)/flow/vsc/fastroute.tcl ECO_ROUTE_ARGS=-allow_congestion ECO_POST_REPAIR_TCL="$(CURDIR)/flow/common/hold_pins.tcl $(CURDIR)/flow/vsc/eco_scan_heads.tcl" ECO_CHANGED_NETS=$(CURDIR)/build/vsc/eco2_changed_nets.txt RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl
top-eco2:
	rm -f build/vsc/eco2_changed_nets.txt
	$(TOP_ECO2) ECO_PREVIEW=1 RUN_LOG_NAME_STEM=6_0_eco_listing run
	$(TOP_ECO2) RUN_LOG_NAME_STEM=6_0_eco run
	$(TOP_FLOW) FLOW_VARIANT=eco2 do-6_report do-gds

# a third round on sign-off's extraction of the second (variant eco3, which is
# signed off): a buffer beside the driver of each long net whose slew is over
# 90% of the limit (flow/vsc/eco_slew.tcl), then the timing repair again. run
# 15's second round left two nets over sign-off's limit at the slow corner: a
# sg13g2_nand4_1 of the output FIFO's read multiplexer driving 518 um to
# vox_data[29]'s register (2.576 ns against 2.507 ns), and the lane pin
# ctl_busy of u_lane1 driving u_regs/lane_busy[1] (2.538 ns).
.PHONY: top-eco2-parasitics top-eco3
top-eco2-parasitics:
	signoff run signoff/vsc.toml -D variant=eco2 --only parasitics --out build/signoff/vsc_eco2

top-eco3: ECO_PARASITICS = build/signoff/vsc_eco2/parasitics
TOP_ECO3 = $(TOP_FLOW) FLOW_VARIANT=eco3 ECO_FROM=eco2 VSC_ECO=1 ECO_REPAIR_DESIGN=0 SKIP_BUFFER_REMOVAL=1 ECO_PARASITICS=$(CURDIR)/$(ECO_PARASITICS) HOLD_SLACK_MARGIN=0.02 ECO_ROUTE_TCL=$(CURDIR)/flow/vsc/fastroute.tcl ECO_ROUTE_ARGS=-allow_congestion ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/vsc/eco_slew.tcl ECO_POST_REPAIR_TCL=$(CURDIR)/flow/common/hold_pins.tcl ECO_CHANGED_NETS=$(CURDIR)/build/vsc/eco3_changed_nets.txt RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl
top-eco3:
	rm -f build/vsc/eco3_changed_nets.txt
	$(TOP_ECO3) ECO_PREVIEW=1 RUN_LOG_NAME_STEM=6_0_eco_listing run
	$(TOP_ECO3) RUN_LOG_NAME_STEM=6_0_eco run
	$(TOP_FLOW) FLOW_VARIANT=eco3 do-6_report do-gds

# the same antenna rounds on the top's last ECO round, on its own database
TOP_ECO_ANTENNAS = build/antenna/vsc_eco
.PHONY: top-eco-antennas
top-eco-antennas:
	for round in 1 2; do \
	  scripts/antenna_strict.sh $(TOP_FINAL)/6_final.gds vsc $(TOP_ECO_ANTENNAS)/round$$round 4; \
	  test $$? -lt 2 && test -f $(TOP_ECO_ANTENNAS)/round$$round/points.txt || exit 1; \
	  grep -q '^vsc ' $(TOP_ECO_ANTENNAS)/round$$round/points.txt || exit 0; \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_VARIANT) ECO_FROM=$(TOP_VARIANT) ECO_ANTENNA_ONLY=1 ECO_ANTENNA_POINTS=$(CURDIR)/$(TOP_ECO_ANTENNAS)/round$$round/points.txt ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/common/eco_strict_antennas.tcl ECO_ROUTE_TCL=$(CURDIR)/flow/vsc/fastroute.tcl ECO_ROUTE_ARGS=-allow_congestion RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_antennas$$round run && \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_VARIANT) do-6_report do-gds || exit 1; \
	done

top-place:
	$(TOP_FLOW) place

top:
	$(TOP_FLOW)

# through global route and its repair, where changes are judged
.PHONY: top-grt
top-grt:
	$(TOP_FLOW) grt

floorplan-check: floorplan-check-lane floorplan-check-top

floorplan-check-lane:
	LEVEL=vsc_lane ODB=$(LANE_RESULTS)/3_place.odb CONFIG=flow/vsc_lane/config.mk $(OPENROAD) scripts/check_floorplan.tcl

floorplan-check-top:
	LEVEL=vsc ODB=$(TOP_RESULTS)/3_place.odb CONFIG=flow/vsc/config.mk $(OPENROAD) scripts/check_floorplan.tcl

synth-count:
	$(LANE_FLOW) synth
	$(TOP_FLOW) do-yosys-canonicalize do-yosys
	python3 scripts/synth_count.py \
	  vsc_lane build/vsc_lane/reports/ihp-sg13g2/vsc_lane/base/synth_stat.txt \
	  vsc build/vsc/reports/ihp-sg13g2/vsc/base/synth_stat.txt

# own checks
.PHONY: four-state crossing-check scan-shift cases bounds ci ci-top ci-lane ci-lane-flow ci-early

four-state:
	scripts/four_state.sh

crossing-check:
	scripts/crossing_check.sh

scan-shift:
	python3 scripts/scan_shift.py $(LANE_RESULTS)/3_place.odb vsc_lane

cases:
	python3 model/make_cases.py

bounds:
	python3 model/geometry.py bounds

# continuous integration: sign-off groups at both levels beside the lane flow
# through placement, then early sign-off and the floorplan and scan check
CI = build/ci

ci:
	$(MAKE) -j4 ci-top ci-lane ci-lane-flow crossing-check
	$(MAKE) ci-early floorplan-check-lane four-state antenna-cases

ci-top:
	signoff run signoff/vsc.toml --only lock,design,bench,coverage,mutants --out $(CI)/vsc

ci-lane:
	signoff run signoff/vsc_lane.toml --only lock,design,bench --out $(CI)/vsc_lane

ci-lane-flow:
	mkdir -p $(CI)/flow
	$(LANE_FLOW) place > $(CI)/flow/lane.log 2>&1 || { tail -40 $(CI)/flow/lane.log; exit 1; }
	$(TOP_FLOW) do-yosys-canonicalize do-yosys > $(CI)/flow/top.log 2>&1 || { tail -40 $(CI)/flow/top.log; exit 1; }

ci-early:
	signoff run signoff/vsc_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(CI)/vsc_lane_early
	signoff run signoff/vsc.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI)/vsc_early

# own checks on the routed levels and the sign-off runs' results, on the
# top's ECO unless another flow variant is named (make utilization
# TOP_VARIANT=base). the channel check reads the base build's global route.
.PHONY: flat-timing utilization ir-sum em-check scan-shift-final channel-congestion
TOP_SIGNOFF = build/signoff/vsc
TOP_FINAL = build/vsc/results/ihp-sg13g2/vsc/$(TOP_VARIANT)

flat-timing:
	scripts/flat_timing.sh --out build/flat_timing/$(TOP_VARIANT) build/signoff/vsc_lane $(TOP_SIGNOFF)

utilization:
	LEVEL=vsc_lane ODB=$(LANE_FINAL)/6_final.odb $(OPENROAD) scripts/utilization.tcl
	LEVEL=vsc ODB=$(TOP_FINAL)/6_final.odb $(OPENROAD) scripts/utilization.tcl

channel-congestion:
	python3 scripts/channel_congestion.py vsc --guide $(TOP_RESULTS)/route.guide --db $(TOP_RESULTS)/5_1_grt.odb --out build/congestion/vsc_base

ir-sum:
	python3 scripts/ir_sum.py build/signoff/vsc_lane $(TOP_SIGNOFF)

em-check:
	python3 scripts/em_check.py build/signoff/vsc_lane $(TOP_SIGNOFF)

scan-shift-final:
	python3 scripts/scan_shift.py $(LANE_FINAL)/6_final.odb vsc_lane
	python3 scripts/scan_shift.py $(TOP_FINAL)/6_final.odb vsc $(LANE_FINAL)/6_final.odb

# antenna ratios of each level's final GDS with the macros' own metal and
# gates, a diffusion counting only from the layer whose metal joins it to the
# gate (scripts/antenna_strict.sh). antenna-cases runs the same check on
# three drawn gates, of which two must fail.
.PHONY: antenna-strict antenna-strict-lane antenna-strict-top antenna-cases
antenna-strict:
	$(MAKE) -k antenna-strict-lane antenna-strict-top

antenna-strict-lane:
	scripts/antenna_strict.sh $(LANE_FINAL)/6_final.gds vsc_lane build/antenna/vsc_lane 4

antenna-strict-top:
	scripts/antenna_strict.sh $(TOP_FINAL)/6_final.gds vsc build/antenna/vsc 4

ANTENNA_CASES = build/antenna/cases
antenna-cases:
	mkdir -p $(ANTENNA_CASES)
	$(PYTHON_EXE) tests/cases/ownchecks/antenna_cases.py $(ANTENNA_CASES)/cases.gds
	for entry in GOOD:0 PLATE:1 LATE_DIODE:1; do \
	  cell=$${entry%:*}; expect=$${entry#*:}; \
	  scripts/antenna_strict.sh $(ANTENNA_CASES)/cases.gds $$cell $(ANTENNA_CASES)/$$cell 2 > $(ANTENNA_CASES)/$$cell.txt; status=$$?; \
	  echo "$$cell: exit $$status, expected $$expect: $$(tail -n 1 $(ANTENNA_CASES)/$$cell.txt)"; \
	  test $$status -eq $$expect || exit 1; \
	done

# every level from a clean checkout to GDS, then the sign-off command and the
# own checks. the lane's ECO and sign-off run beside the top's route. a
# sign-off run ends with its verdict, whatever it is, and the verdicts target
# fails unless both are SIGNOFF PASS. every check runs even when one before
# it fails.
.PHONY: signoff top-route lane-closure lane-signoff top-signoff verdicts
top-route:
	$(TOP_FLOW) route

lane-closure:
	$(MAKE) lane-parasitics
	$(MAKE) lane-eco lane-views
	$(MAKE) lane-signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change of layout
SIGNOFF_FLAGS =

lane-signoff:
	mkdir -p build/signoff
	signoff run signoff/vsc_lane.toml $(SIGNOFF_FLAGS) --out build/signoff/vsc_lane 2>&1 | tee build/signoff/vsc_lane.log

top-signoff:
	mkdir -p build/signoff
	signoff run signoff/vsc.toml -D variant=$(TOP_VARIANT) $(SIGNOFF_FLAGS) --out build/signoff/vsc 2>&1 | tee build/signoff/vsc.log

verdicts:
	grep -H '^SIGNOFF' build/signoff/vsc_lane.log build/signoff/vsc.log
	grep -q '^SIGNOFF PASS' build/signoff/vsc_lane.log
	grep -q '^SIGNOFF PASS' build/signoff/vsc.log

signoff:
	rm -f build/signoff/vsc_lane.log build/signoff/vsc.log
	$(MAKE) lane
	$(MAKE) lane-views-base
	$(MAKE) -j2 top-route lane-closure
	$(MAKE) top
	$(MAKE) top-parasitics
	$(MAKE) top-eco
	$(MAKE) top-eco-parasitics
	$(MAKE) top-eco2
	$(MAKE) top-eco2-parasitics
	$(MAKE) top-eco3
	$(MAKE) top-eco-antennas
	$(MAKE) top-signoff
	$(MAKE) -k verdicts handoff four-state crossing-check scan-shift-final flat-timing utilization channel-congestion ir-sum em-check antenna-strict
