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

The routed top (run 8): the spine between the lane columns, the channels
between the lanes at mid-height and the TopMetal2 straps over the lanes,
which are drawn from their abstract. `runs/vsc_lane_route.png` shows a routed
lane.

**The design is not signed off.** The lane's ECO database (`make lane-eco`
on the frozen RTL's build) passes every group of a whole `signoff run` but
mutants (24 of 30, `runs/lane_eco.rst`), so its verdict is SIGNOFF OPEN. The
top routes globally with no overflow in the 495.84 um spine, its detailed
route reaches no router violation, and it has a GDS with the lanes merged
(`runs/top_route.rst`). Its sign-off, run on every group in four runs, fails on
slack, electrical, clocks, routing, lvs, antenna, ir and drc
(`runs/top_signoff.rst`), and each miss stands in `signoff/pending` with its
figure.

A second top build (run 9, `runs/top_route9.rst`) carries the fixes that this
sign-off called for: sign-off's via resistance and the measured wire
capacitance in the flow's estimates, the lane's capacitance and slew margins,
hold repair across the crossings with the fabric tree delayed to the core
tree's mean arrival, slit trunks with whole taps, pins clear of the supply
via stacks, and a TopMetal1 stripe of the other rail under each spine trunk.
Its global route ends with no overflow at 75% of the Metal2 tracks, and the
flow's repair at that stage is left out because its incremental reroute did
not end in three tries. Its first detailed route ended with no violation in
39 minutes at 14 threads; its antenna rounds were still routing at this
commit, so it has no GDS yet. Until that run has been through sign-off, the
top's figures below are those of run 8.

`make signoff`, which rebuilds both levels from a clean checkout and runs
both sign-offs and the own checks, has not yet run end to end as one command;
its parts have each been run on their own (`runs/lane_eco.rst`,
`runs/top_signoff.rst`).
The RTL is frozen at commit a840199 (see the specification, RTL freeze).
Every figure below names the run behind it; the records are in `runs/`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, sustained | at least 400 Mvoxel/s | 400.00 Mvoxel/s at the ports, error bound stated in `tests/cases/README.rst` | bench `+test=workload` |
| No bubble, 16-voxel segments | rows follow without a lost cycle | 400.00 Mvoxel/s over the steady bands, no lost cycle | bench `+test=short16` |
| Accepted input rate | 300 MB/s (3 samples a core cycle) | 300.2 MB/s | bench `+test=workload` |
| Placed setup, slow corner | within about 5% of the period | lane -0.46 ns (26fc9f0), top -0.22 ns | `runs/rtl_timing_pass.rst` |
| Setup, slow corner with 5% OCV | closed in every mode | lane +0.055 ns after its ECO (was -0.791 ns on the second build); top -1.538 ns in func and mbist (128 endpoints), flat across the hierarchy -1.677 ns | `runs/lane_eco.rst`, `runs/top_signoff.rst` |
| Hold, every corner | closed | lane +0.147 ns at fast after its ECO; top -0.096 ns at fast in func (12 endpoints) and -1.193 ns in shift between the two clock trees (392 endpoints) | `runs/lane_eco.rst`, `runs/top_signoff.rst` |
| Routing | no violation | lane: 0 router violations, routing, lvs and drc pass; top: no global-route overflow and 0 router violations, but 4 shorts of scan inputs to a supply via stack (routing and lvs fail), one antenna net, drc fails on the same pins and on six 40 um TopMetal2 trunks that need slits | `runs/lane_eco.rst`, `runs/top_route.rst`, `runs/top_signoff.rst` |
| Utilization, lane | 53% | 51.76% (ECO database of the frozen RTL); the frozen outline gives 52.9% | `make utilization`, specification (RTL freeze) |
| Utilization, top logic region | 50% | 48.23% of the 495.84 um spine less the band, routed (run 8); 50% calls for 472.80 um, not built | `make utilization`, `runs/top_route.rst` |
| Channels between lanes | at most 40 um | 39.9 um | `make utilization` |
| Scan chains | at most 2,000 flops | lane 3 chains of 1,621 (4,863 flops); top 18 chains, the lanes' 12 and 6 of its own (852 to 1,260), 26,194 flops, all shift without mismatch | `make scan-shift-final`, `runs/top_signoff.rst` |
| Static IR drop | at most 2% per rail at 1.25 times peak | VDD 0.846% and VSS 1.094%, the sum of both levels' worst drops at 1.25 times the peak window's power (lane 49.1 mW, top 240.5 mW); the top's own VSS drop of 0.838% misses the top's 0.8% share | `make ir-sum`, `runs/top_signoff.rst` |
| Current density | under 70% of the LEF limit at 1.25 times peak | worst strap 46.1% (Metal1 VSS rail in the spine) | `make em-check`, `runs/top_signoff.rst` |
| Lane cells | about 16,000 planned, corrected to about 34,000 | 34,719 logic cells, 4,916 flops at `WEIGHT_BITS` = 6 (frozen RTL) | `make synth-count` |
| Top cells | about 14,000 planned, corrected to about 16,000 | 16,031 logic cells, 6,738 flops | `make synth-count` |
| Coverage | 90% of lines and branches | passes at both levels | `signoff run --only coverage`, lane sign-off |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30 (86.7%), control 20 of 20 (passes); lane 24 of 30 (80%), control 17 of 20; no lane survivor changes what the top's ports show (`signoff/pending`) | top `--only` run of this commit, lane sign-off |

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
| `make top-parasitics`, `make top-eco` | the same on the routed top (not yet run through to a signed-off result) |
| `make lane-views-base`, `make lane-views`, `make top-views` | Liberty of a level, one corner a session, and its LEF; the top is built on the lane's base views and signed off on the ECO's |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every own check |
| `make flat-timing`, `make utilization`, `make ir-sum`, `make em-check`, `make channel-congestion` | own checks on the routed levels and the sign-off results |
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
