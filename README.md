# Volume scan converter

The volume scan converter (VSC) of a handheld 4D ultrasound SoC resamples
beamformed, log-compressed volumes of 48 azimuth by 32 elevation beams of 192
samples onto a Cartesian voxel grid of up to 256 x 256 x 256. Four lanes, each
owning an azimuth quarter, produce one trilinearly interpolated voxel per
`core_clk` cycle, 400 Mvoxel/s at 100 MHz. The block is built in IHP SG13G2 as
a top level `vsc` with four copies of the hardened partition `vsc_lane`, each
holding a sliding window of four elevation slices in four two-port
1024 x 32 SRAMs.

![Top after routing and its ECO](runs/vsc_route.png)

The routed top of run 11 after its ECO, at the outline fixed at RTL freeze
(3,253.92 x 3,600.66 um): the spine between the lane columns, the channels
between the lanes at mid-height and the TopMetal2 straps over the lanes,
which are drawn from their abstract. `runs/vsc_lane_route.png` shows the
routed lane after its ECO at the same outline (the build before run 11, with
the same sources and settings).

**The design is not signed off.** Both levels are built at the outline fixed
at RTL freeze, and every own check passes on the final databases, but the
lane's sign-off stays open on one item:

- The lane's benches catch 24 of its 30 mutants (80%) against 85%, and 17 of
  20 in control logic. The six survivors and the reason that each is left
  stand in `signoff/pending`. The lane's verdict is SIGNOFF OPEN, and the
  release run (`--release`) fails on it.
- The top passes every group of its own sign-off but the level check, which
  reads the lane's newest sign-off report (its release run, failed on the
  same mutant score), so the top's verdict is SIGNOFF FAIL on that item
  alone.

`make signoff` therefore exits non-zero. Run 11 is the last `make signoff`
run. The top's ECO stages that it now includes were added after it and were
run on run 11's build folder, so the release figures come from run 11 and
its ECO, not from one `make signoff` of the release commit
(`runs/release_1_0.rst`).

The RTL is frozen at commit a840199 (see the specification, RTL freeze).
Every figure below names the run behind it, and the records are in `runs/`.
Run 11 is `make signoff CORES=10` on a clean clone of commit 57218ba
(`runs/outline_signoff.rst`), and run 11's ECO is the top's two ECO rounds
and their sign-off on run 11's build, at commits d547aec (first round) and
a582a36 (second round).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained | at least 400 Mvoxel/s | 400.0 Mvoxel/s at the ports, error bound stated in `tests/cases/README.rst` | bench `+test=workload` in run 11's sign-off |
| No bubble, 16-voxel segments | rows follow without a lost cycle | 400.0 Mvoxel/s over the steady bands, no lost cycle | bench `+test=short16` in run 11's sign-off |
| Accepted input rate | 300 MB/s (3 samples a core cycle) | 300.2 MB/s | bench `+test=workload` |
| Setup, slow corner with 5% OCV | closed in every mode | lane +0.478 ns; top +0.269 ns in func and mbist (-0.094 ns before the ECO) | sign-off, run 11 (57218ba) and its ECO (d547aec (first round) and a582a36 (second round)) |
| Hold, every corner | closed | lane +0.129 ns (fast); top +0.022 ns (fast, -0.097 ns in shift before the ECO) | sign-off, run 11 and its ECO |
| Flat timing across the hierarchy | setup and hold in every mode and corner | setup +0.502 ns (func and mbist, slow), hold +0.020 ns (fast); the lanes inside the top read their own sign-off hold within 1 ps | `make flat-timing`, run 11's ECO |
| Routing | no violation | 0 router violations and drc pass at both levels | sign-off, run 11 and its ECO |
| Die area | the outline fixed at RTL freeze | lane 2,475,725 um2, top 11,716,260 um2, both at their goals | sign-off, run 11 and its ECO |
| Utilization, lane | 53%, within one point | 53.46% of the core less the SRAMs | `make utilization`, run 11 |
| Utilization, top logic region | 50%, within one point | 50.91% of the 472.80 um spine less the band (51.07% before the ECO took out the redundant repair diodes) | `make utilization`, run 11 and its ECO |
| Channels between lanes | at most 40 um, no gcell over its tracks | 39.9 um; no gcell over its adjusted tracks (worst Metal5 0.991) | `make utilization`, `make channel-congestion`, run 11 |
| Scan chains | at most 2,000 flops | lane 3 chains of 1,624 to 1,625 flops; top 18 chains, the lanes' 12 and 6 of its own (852 to 1,260), all shift without mismatch | `make scan-shift-final`, run 11's ECO |
| Static IR drop | at most 2% per rail at 1.25 times peak | VDD 0.800% and VSS 0.848%, the sum of both levels' worst drops at 1.25 times the peak window's power (top 240.2 mW at the typical corner); the top's own drops are 0.595% and 0.640% | `make ir-sum`, run 11's ECO |
| Current density | under 70% of the LEF limit at 1.25 times peak | worst strap 32.4% (Metal1 `VSS` rail in the spine), worst via 31.4% (TopVia2 at a north tap), on the combined top and lane network | `make em-check`, run 11's ECO |
| Clock slew | at most 150 ps | lane 93.3 ps; top 81.3 ps | sign-off, run 11 and its ECO |
| Lane cells | about 16,000 planned, corrected to about 34,000 | 34,689 logic cells, 4,927 registers | sign-off, run 11 |
| Top cells | about 14,000 planned, corrected to about 16,000 | 16,081 logic cells, 6,742 registers | sign-off, run 11 |
| Coverage | 90% of lines and branches | lane 97.9% and 94.3%, top 98.5% and 95.4% | sign-off, run 11 |
| Mutants | 85% of 30, 70% of 20 in control | lane 24 of 30 (80%), control 17 of 20 (85%); top 27 of 30 (90%), control 20 of 20 | sign-off, run 11 |

What is open stands in `signoff/pending`, one row per miss, with its figure
and what limits it. One row is left, the lane's mutants. Review finding T5
(tie cells of lane pins placed far from their pins) is open as
`doc/design_review.rst` gives it. The top's three surviving mutants of run
11 (a BIST enable of lane 2's window, one bit of the output FIFO's commit
count and an unreset synchronizer stage) fall within its 85% and were not
studied further.

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout with its Python module (`$PYTHON_EXE`), and the IHP
SG13G2 kit in `$PDK_ROOT`. The model and case generator need Python 3 with
NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs: sign-off groups lock, design, bench, coverage and mutants at the top and lock, design, bench at the lane, the lane flow through placement, early sign-off of both levels, the floorplan and scan check and the four-state simulation |
| `make lane-place`, `make lane` | lane flow to placement, or to the end |
| `make lane-parasitics`, `make lane-eco` | sign-off's extraction of the routed lane, then the timing and electrical ECO on it (flow variant `eco`) |
| `make top-parasitics`, `make top-eco` | the same on the routed top: the repair also times the top's chain inputs for setup, puts a delay cell on each hold endpoint that it leaves, takes out the flow's repair diodes, and routes the changed nets incrementally with the antenna repair (flow variant `eco`) |
| `make top-eco-parasitics`, `make top-eco2` | the top's second ECO round on sign-off's extraction of the first: the repair again, and shorter delay cells on chain-input paths with under 0.15 ns of setup where hold allows (flow variant `eco2`, which is signed off) |
| `make lane-views-base`, `make lane-views`, `make top-views` | Liberty of a level, one corner a session, and its LEF; the top is built on the lane's base views and signed off on the ECO's |
| `make handoff` | GDS, LEF, Liberty, netlist, sign-off's SPEF of each corner and SDC of both levels, the tap and strap table, and the IR and current-density reports, in `build/handoff` (after both sign-off runs) |
| `make signoff` | both levels from a clean checkout to GDS with their ECOs, both sign-off runs, the hand-off and every own check; fails unless both verdicts are SIGNOFF PASS and every check passes |
| `make flat-timing`, `make utilization`, `make ir-sum`, `make em-check`, `make channel-congestion` | own checks on the levels' ECO databases and sign-off results (`TOP_VARIANT=base` points them at the top's routed database); the channel check reads the top's global route |
| `make top-place`, `make top-grt`, `make top` | top flow to placement, through global route and its repair, or to the end |
| `make floorplan-check` | utilization, keep-outs, pin sides, macro orientation, chains, layers, supplies |
| `make four-state` | four-state reset simulation of the RTL in Icarus |
| `make scan-shift`, `make scan-shift-final` | shift through every chain of the placed lane, or of both final levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bounds` | geometry error bounds of the reference geometries |
| `make synth-count` | cell counts of both levels, buffers and ties apart |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking testbench and the own checks' benches |
| `model/` | bit-exact reference model, case generator, throughput estimate |
| `tests/cases/` | generated test inputs and expected images |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configurations and hooks for floorplan, pins, grid, scan, clock tree and repair |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, lane, geometry, model, floorplan, power grid, integration, design review |
| `runs/` | run table, run records and pictures |
