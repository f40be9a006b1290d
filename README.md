# Volume scan converter

The volume scan converter (VSC) of a handheld 4D ultrasound SoC resamples
beamformed, log-compressed volumes of 48 azimuth by 32 elevation beams of 192
samples onto a Cartesian voxel grid of up to 256 x 256 x 256. Four lanes, each
owning an azimuth quarter, produce one trilinearly interpolated voxel per
`core_clk` cycle, 400 Mvoxel/s at 100 MHz. The block is built in IHP SG13G2 as
a top level `vsc` with four copies of the hardened partition `vsc_lane`, each
holding a sliding window of four elevation slices in four two-port
1024 x 32 SRAMs.

![Top after routing](runs/vsc_route.png)

The routed top of run 10 (built by `make signoff` at the earlier outline): the spine between the lane
columns, the channels between the lanes at mid-height and the TopMetal2
straps over the lanes, which are drawn from their abstract.
`runs/vsc_lane_route.png` shows the routed lane after its ECO at the frozen outline, and `runs/vsc_congestion.png` the global route of the top at the frozen outline (try F).

**The design is not signed off.** The builds now use the outline that the
specification fixed at RTL freeze: lanes of 1,390.56 x 1,780.38 um and a top
of 3,253.92 x 3,600.66 um with a 472.80 um spine (`runs/top_outline.rst`).

The lane at that outline (its ECO database, after commit 77e4578) passes
every group of its sign-off but mutants (24 of 30), so its verdict is
SIGNOFF OPEN: setup +0.485 ns, hold +0.129 ns, drc, lvs, electrical and the
die-area goal pass.

The top at that outline has reached global route with no overflow (try F,
`runs/top_outline.rst`): tie cells shared between up to eight pins, the
input side of the spine fenced north of the channels during global
placement, and a repair after global route followed by a full reroute, so
that the database that `make signoff` signs off now includes that repair.
Its detailed route, its sign-off and the own checks on it have not been run
yet, and its guide-based channel check fails on 4 gcells. The top's sign-off
figures below are those of run 10 (`make signoff` at 5f6e722, the old
outline, `runs/signoff_e2e.rst`), which left out the repair after global
route. Each miss stands in `signoff/pending` with its figure.

`make signoff` now fails unless both levels give SIGNOFF PASS and every own
check passes, starts the lane's ECO and sign-off beside the top's route, and
writes the hand-off after both sign-off runs. It has not yet run end to end
at the frozen outline.
The RTL is frozen at commit a840199 (see the specification, RTL freeze).
Every figure below names the run behind it; the records are in `runs/`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, sustained | at least 400 Mvoxel/s | 400.00 Mvoxel/s at the ports, error bound stated in `tests/cases/README.rst` | bench `+test=workload` |
| No bubble, 16-voxel segments | rows follow without a lost cycle | 400.00 Mvoxel/s over the steady bands, no lost cycle | bench `+test=short16` |
| Accepted input rate | 300 MB/s (3 samples a core cycle) | 300.2 MB/s | bench `+test=workload` |
| Placed setup, slow corner | within about 5% of the period | lane -0.46 ns (26fc9f0), top -0.22 ns | `runs/rtl_timing_pass.rst` |
| Setup, slow corner with 5% OCV | closed in every mode | lane +0.485 ns at the frozen outline after its ECO (sign-off, `runs/top_outline.rst`); top at the frozen outline +0.05 ns on the global route's estimate (try F), not signed off; top run 10 (old outline) -0.739 ns in func and mbist at sign-off | `runs/top_outline.rst`, `runs/signoff_e2e.rst` |
| Hold, every corner | closed | lane +0.129 ns at the frozen outline after its ECO; top at the frozen outline -0.14 ns on the global route's estimate (try F), not signed off; top run 10 -0.095 ns at fast at sign-off; flat across the hierarchy on run 10's data -0.096 ns at fast with the scan-input checks of func and mbist dropped (was -0.364 ns at slow) | `runs/top_outline.rst`, `runs/signoff_e2e.rst` |
| Routing | no violation | lane at the frozen outline: routing, lvs and drc pass at sign-off; top at the frozen outline: no global-route overflow after two iterations (try F), detailed route not finished; top run 10: 0 router violations, drc pass | `runs/top_outline.rst`, `runs/signoff_e2e.rst` |
| Utilization, lane | 53% | 53.21% of the core less the SRAMs at the frozen outline (the flow's routed lane); `make utilization` holds both levels to one point either side | `make utilization`, `runs/top_outline.rst` |
| Utilization, top logic region | 50% | 50.41% of the 472.80 um spine less the band at global route after its repair (try F); the routed figure has not been measured | `scripts/utilization.tcl`, `runs/top_outline.rst` |
| Channels between lanes | at most 40 um | 39.9 um | `make utilization` |
| Scan chains | at most 2,000 flops | lane 3 chains of 1,621 (4,863 flops); top 18 chains, the lanes' 12 and 6 of its own (852 to 1,260), 26,194 flops, all shift without mismatch | `make scan-shift-final`, `runs/signoff_e2e.rst` |
| Static IR drop | at most 2% per rail at 1.25 times peak | VDD 1.041% and VSS 1.014%, the sum of both levels' worst drops at 1.25 times the peak window's power (top 239.3 mW, run 10); the top's own drops, VDD 0.763% and VSS 0.778%, meet its 0.8% share | `make ir-sum`, `runs/signoff_e2e.rst` |
| Current density | under 70% of the LEF limit at 1.25 times peak | worst strap 40.2% (Metal1 VSS rail in the spine, run 10) | `make em-check`, `runs/signoff_e2e.rst` |
| Lane cells | about 16,000 planned, corrected to about 34,000 | 34,719 logic cells, 4,916 flops at `WEIGHT_BITS` = 6 (frozen RTL) | `make synth-count` |
| Top cells | about 14,000 planned, corrected to about 16,000 | 16,031 logic cells, 6,738 flops | `make synth-count` |
| Coverage | 90% of lines and branches | passes at both levels | `signoff run --only coverage`, lane sign-off |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30 (86.7%), control 20 of 20 (run 10); lane 24 of 30 (80%), control 17 of 20, on the draw of the lane at the frozen outline; no lane survivor changes what the top's ports show (`signoff/pending`) | lane sign-off at the frozen outline, top sign-off of run 10 |

What is open stands in `signoff/pending`, one row per miss, with its figure.
The top's four surviving mutants were studied against an unmutated copy at
every output in every cycle of all eleven runs and of an extra reset and BIST
sequence, and none changed an output. Two can be shown from the RTL to change no
output (a bit that a `>= 8` compare never reads, and slot tags read only
behind a flag that is reset), and two need a memory fault or a reset without a clock edge to show.
No test was added for them, and they remain listed as survivors.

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
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every own check; fails unless both verdicts are SIGNOFF PASS and every check passes |
| `make flat-timing`, `make utilization`, `make ir-sum`, `make em-check`, `make channel-congestion` | own checks on the routed levels and the sign-off results; `TOP_VARIANT=eco TOP_SIGNOFF=build/signoff/vsc_eco` points them at the top's ECO |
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
