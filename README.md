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

The routed top (run 10, built by `make signoff`): the spine between the lane
columns, the channels between the lanes at mid-height and the TopMetal2
straps over the lanes, which are drawn from their abstract.
`runs/vsc_lane_route.png` shows the routed lane after its ECO.

**The design is not signed off.** `make signoff` has run once end to end as
one command, in a clean clone of commit 5f6e722 (run 10,
`runs/signoff_e2e.rst`): both levels from RTL to GDS, the lane's ECO, the
hand-off views, `signoff run` whole on both levels and every own check.

The lane's ECO database passes every group of its sign-off but mutants (24
of 30), so its verdict is SIGNOFF OPEN.

The top (run 10) routes with no global-route overflow and no router
violation, and its sign-off passes drc, lvs, routing, antenna, ir, power,
gatesim, equiv, rtl, mutants, bench, goals and every other layout and
constraint group. It is open on slack (setup -0.739 ns at slow in func and
mbist, 11 endpoints; hold -0.095 ns at fast), electrical (81 slew and 88
capacitance misses at slow) and clocks (281.3 ps of clock slew on 10 pins),
because the flow's repair after global route is left out (its incremental
reroute did not end, `runs/top_route9.rst`); levels is open since the lane
is; and record failed in that run, since `runs/signoff.csv` had no row for
the top, which a separate `--record` run has since written (see the run
record). The ECO that repairs these misses on sign-off's extraction
(`make top-eco`) is not part of `make signoff`; on run 9 it gave a routed
database that was lost with its machine before its sign-off. Each miss
stands in `signoff/pending` with its figure.
The RTL is frozen at commit a840199 (see the specification, RTL freeze).
Every figure below names the run behind it; the records are in `runs/`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, sustained | at least 400 Mvoxel/s | 400.00 Mvoxel/s at the ports, error bound stated in `tests/cases/README.rst` | bench `+test=workload` |
| No bubble, 16-voxel segments | rows follow without a lost cycle | 400.00 Mvoxel/s over the steady bands, no lost cycle | bench `+test=short16` |
| Accepted input rate | 300 MB/s (3 samples a core cycle) | 300.2 MB/s | bench `+test=workload` |
| Placed setup, slow corner | within about 5% of the period | lane -0.46 ns (26fc9f0), top -0.22 ns | `runs/rtl_timing_pass.rst` |
| Setup, slow corner with 5% OCV | closed in every mode | lane +0.055 ns after its ECO (was -0.791 ns on the second build), the same in run 10; top -0.739 ns in func and mbist (11 endpoints, run 10 without the repair after global route; run 9 -4.427 ns), flat across the hierarchy -0.859 ns | `runs/lane_eco.rst`, `runs/signoff_e2e.rst` |
| Hold, every corner | closed | lane +0.147 ns at fast after its ECO; top (run 10) -0.095 ns at fast in every mode (7 endpoints in func, 37 in shift) and -0.077 ns at slow in shift (1 endpoint); flat across the hierarchy -0.364 ns at slow | `runs/lane_eco.rst`, `runs/signoff_e2e.rst` |
| Routing | no violation | lane: 0 router violations, routing, lvs and drc pass; top (run 10): no global-route overflow, 0 router violations, and routing, lvs, antenna and drc pass | `runs/lane_eco.rst`, `runs/signoff_e2e.rst` |
| Utilization, lane | 53% | 51.76% (ECO database of the frozen RTL); the frozen outline gives 52.9% | `make utilization`, specification (RTL freeze) |
| Utilization, top logic region | 50% | 48.59% of the 495.84 um spine less the band, routed (run 10); the outline at RTL freeze (specification) gives 472.80 um from the area after the tree, not built | `make utilization`, `runs/signoff_e2e.rst` |
| Channels between lanes | at most 40 um | 39.9 um | `make utilization` |
| Scan chains | at most 2,000 flops | lane 3 chains of 1,621 (4,863 flops); top 18 chains, the lanes' 12 and 6 of its own (852 to 1,260), 26,194 flops, all shift without mismatch | `make scan-shift-final`, `runs/signoff_e2e.rst` |
| Static IR drop | at most 2% per rail at 1.25 times peak | VDD 1.041% and VSS 1.014%, the sum of both levels' worst drops at 1.25 times the peak window's power (top 239.3 mW, run 10); the top's own drops, VDD 0.763% and VSS 0.778%, meet its 0.8% share | `make ir-sum`, `runs/signoff_e2e.rst` |
| Current density | under 70% of the LEF limit at 1.25 times peak | worst strap 40.2% (Metal1 VSS rail in the spine, run 10) | `make em-check`, `runs/signoff_e2e.rst` |
| Lane cells | about 16,000 planned, corrected to about 34,000 | 34,719 logic cells, 4,916 flops at `WEIGHT_BITS` = 6 (frozen RTL) | `make synth-count` |
| Top cells | about 14,000 planned, corrected to about 16,000 | 16,031 logic cells, 6,738 flops | `make synth-count` |
| Coverage | 90% of lines and branches | passes at both levels | `signoff run --only coverage`, lane sign-off |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30 (86.7%), control 20 of 20 (passes); lane 24 of 30 (80%), control 17 of 20; no lane survivor changes what the top's ports show (`signoff/pending`) | sign-off of run 10 at both levels (`runs/signoff_e2e.rst`) |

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
| `make top-parasitics`, `make top-eco` | the same on the routed top: the ECO splits clock leaves over 1 mm, repairs on sign-off's extraction and hands the repaired placement to the flow's own route stage (flow variant `eco`) |
| `make lane-views-base`, `make lane-views`, `make top-views` | Liberty of a level, one corner a session, and its LEF; the top is built on the lane's base views and signed off on the ECO's |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every own check |
| `make flat-timing`, `make utilization`, `make ir-sum`, `make em-check`, `make channel-congestion` | own checks on the routed levels and the sign-off results; `TOP_VARIANT=eco TOP_SIGNOFF=build/signoff/vsc_eco` points them at the top's ECO |
| `make top-place`, `make top` | top flow to placement, or to the end |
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
