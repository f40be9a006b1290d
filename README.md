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
routed lane after its ECO.

@@STATUS@@

The RTL is frozen at commit a840199 (see the specification, RTL freeze).
Every figure below names the run behind it, and the records are in `runs/`.
Run 11 is `make signoff CORES=10` on a clean clone of commit 57218ba
(`runs/outline_signoff.rst`), and run 11's ECO is the top's ECO stage and its
sign-off on run 11's build at commit @@ECO_COMMIT@@.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained | at least 400 Mvoxel/s | 400.0 Mvoxel/s at the ports, error bound stated in `tests/cases/README.rst` | bench `+test=workload` in run 11's sign-off |
| No bubble, 16-voxel segments | rows follow without a lost cycle | 400.0 Mvoxel/s over the steady bands, no lost cycle | bench `+test=short16` in run 11's sign-off |
| Accepted input rate | 300 MB/s (3 samples a core cycle) | 300.2 MB/s | bench `+test=workload` |
| Setup, slow corner with 5% OCV | closed in every mode | lane +0.478 ns; top @@TOP_SETUP@@ | sign-off, run 11 (57218ba) and its ECO (@@ECO_COMMIT@@) |
| Hold, every corner | closed | lane +0.129 ns (fast); top @@TOP_HOLD@@ | sign-off, run 11 and its ECO |
| Flat timing across the hierarchy | setup and hold in every mode and corner | @@FLAT@@ | `make flat-timing`, run 11's ECO |
| Routing | no violation | 0 router violations and drc pass at both levels | sign-off, run 11 and its ECO |
| Die area | the outline fixed at RTL freeze | lane 2,475,725 um2, top 11,716,260 um2, both at their goals | sign-off, run 11 and its ECO |
| Utilization, lane | 53%, within one point | 53.46% of the core less the SRAMs | `make utilization`, run 11 |
| Utilization, top logic region | 50%, within one point | 50.91% of the 472.80 um spine less the band (51.07% before the ECO took out the redundant repair diodes) | `make utilization`, run 11 and its ECO |
| Channels between lanes | at most 40 um, no gcell over its tracks | 39.9 um; no gcell over its adjusted tracks (worst Metal5 0.991) | `make utilization`, `make channel-congestion`, run 11 |
| Scan chains | at most 2,000 flops | lane 3 chains of 1,624 to 1,625 flops; top 18 chains, the lanes' 12 and 6 of its own (852 to 1,260), all shift without mismatch | `make scan-shift-final`, run 11's ECO |
| Static IR drop | at most 2% per rail at 1.25 times peak | @@IR@@ | `make ir-sum`, run 11's ECO |
| Current density | under 70% of the LEF limit at 1.25 times peak | @@EM@@ | `make em-check`, run 11's ECO |
| Clock slew | at most 150 ps | lane 93.3 ps; top @@CLKSLEW@@ | sign-off, run 11 and its ECO |
| Lane cells | about 16,000 planned, corrected to about 34,000 | 34,689 logic cells, 4,927 registers | sign-off, run 11 |
| Top cells | about 14,000 planned, corrected to about 16,000 | 16,081 logic cells, 6,742 registers | sign-off, run 11 |
| Coverage | 90% of lines and branches | lane 97.9% and 94.3%, top 98.5% and 95.4% | sign-off, run 11 |
| Mutants | 85% of 30, 70% of 20 in control | lane 24 of 30 (80%), control 17 of 20 (85%); top 27 of 30 (90%), control 20 of 20 | sign-off, run 11 |

@@OPEN@@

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
| `make top-parasitics`, `make top-eco` | the same on the routed top: the repair also times the top's chain inputs for setup, puts a delay cell on each hold endpoint that it leaves, and routes the changed nets incrementally (flow variant `eco`) |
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
