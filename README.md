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

The routed top of run 17 after its three ECO rounds and its antenna round,
at the outline fixed at RTL freeze (3,253.92 x 3,600.66 um): the spine
between the lane columns, the channels between the lanes at mid-height and
the TopMetal2 straps over the lanes, which are drawn from their abstract.
`runs/vsc_lane_route.png` shows the routed lane of run 17 after its ECO.

**Status. Run 17 (`runs/run17.rst`) rebuilt both levels with the reset
bound shared between them and the lane's antenna protection at its SRAM
inputs only; both levels give SIGNOFF PASS (each with `--record`, 30
groups), and every own check passes on its databases; the design is not
released.** Run 17 is a build in a clean clone, started as `make signoff
CORES=10 SIGNOFF_FLAGS=--record` at 2a07750 and completed by hand in the
Makefile's order as the fixes that its first checks called for landed
(e45ca89 to 6ce6c8b); no single uninterrupted `make signoff` of 6ce6c8b
has been run. In run 17:

- `make flat-timing` passes every mode and corner: setup +0.308 ns (func
  and mbist, slow), +1.537 ns in shift at the slow corner, hold +0.009 ns
  (shift, fast). The 10 ns bound from the reset ports is shared in every
  mode's constraints: the top brings `core_rst_n` to the lanes' pins
  within 3.5 ns (+0.711 ns in shift, +1.517 ns from the releasing
  synchronizer) and each lane's tree takes the other 6.5 ns with recovery
  (+0.939 ns);
- `make utilization` gives the lane 53.58% and the top 50.65%. Before
  routing, each SRAM input gets a diode, or, where a tie cell alone drives
  it, that tie cell in the diode's place, and no other gate gets one; the
  lane's cell area is 745,600 um2;
- the strict antenna check (`make antenna-strict`) finds no gate over the
  limit in either level's final GDS. The antenna rounds mended one gate at
  each level: a gate inside an SRAM (200.8, by a buffer that drives its
  pin alone) and a hold cell at the top (200.3, by a diode);
- `make channel-congestion` passes (worst west-channel gcell 0.977 on
  Metal4 and 0.969 on Metal3);
- the lane gives SIGNOFF PASS with setup +0.487 ns and hold +0.149 ns, the
  top with setup +0.308 ns and hold +0.009 ns.

The top's flow did not repeat between runs 12 and 13 (review finding U2).
After global placement the tie step (`flow/common/ties.tcl`) deleted the
surplus tie cells in the sorted order of their Tcl handles, whose text is
the object's address, so the deletion order, and with it the ids of every
cell and net created later, followed the address-space layout of the run.
Commit 848ec86 deletes them in name order, walks the clock nets by name and
runs the top's flow with address randomization off. Two clean builds of one
commit have not been compared since, so U2 stays open.

**At the release bars.** The top's release run
(`--release`) gave SIGNOFF PASS, with its level check reading the lane's
sign-off of run 12, on run 12's build at commit c23da96. The lane's release run fails on its mutants: the lane's
own bench, the top's testbench, catches 24 of 30 (80%, at least 85%). The
extra bench that drives a lane at its own ports (`tb/vsc_lane_ports_tb.sv`)
brings the score to 26 of 30 (86.7%), but sign-off counts an extra bench only
below the release bars. The four survivors, and the two mutants that only the
extra bench catches, are in `runs/lane_mutants.rst` with the reason for each.

The RTL is frozen at commit a840199, and three changes followed it, the
last in d76a79e (see the specification, RTL freeze). Every figure below
names the run behind it (run 13 is at commit de3070b, run 14 at edf6f80,
run 15 on the RTL of d76a79e, and runs 16 and 17 on the same RTL, run 17
with the flow and constraints of 6ce6c8b), and the records are in
`runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained | at least 400 Mvoxel/s | 400.0 Mvoxel/s at the ports, error bound stated in `tests/cases/README.rst` | bench `+test=workload` in run 17's sign-off |
| No bubble, 16-voxel segments | rows follow without a lost cycle | 400.0 Mvoxel/s over the steady bands, no lost cycle | bench `+test=short16` in run 17's sign-off |
| Accepted input rate | 300 MB/s (3 samples a core cycle) | 300.2 MB/s | bench `+test=workload` in run 17's sign-off |
| Setup, slow corner with 5% OCV | closed in every mode | lane +0.487 ns; top +0.308 ns in func and mbist | sign-off, run 17 |
| Hold, every corner | closed | lane +0.149 ns (fast); top +0.009 ns (fast, every mode) | sign-off, run 17 |
| Flat timing across the hierarchy | setup and hold in every mode and corner | setup +0.308 ns (func and mbist, slow), +1.537 ns in shift at the slow corner on the reset paths from `core_rst_n` into the lanes; hold +0.009 ns (shift, fast); the lanes inside the top read their own sign-off hold within 1 ps | `make flat-timing`, run 17 |
| Routing | no violation | 0 router violations and drc pass at both levels | sign-off, run 17 |
| Antennas in the GDS, with the macros' metal and a diffusion counted from the layer that joins it | ratio at most 200 | no gate over the limit in either level's final GDS (run 12's lane: 259.9 at an SRAM input) | `make antenna-strict`, run 17 |
| Slew and capacitance | within the Liberty limits | lane within; top within, worst slew 2.253 ns against 2.507 ns and worst capacitance 585.8 fF against 600 fF at the slow corner | sign-off, run 17 |
| Die area | the outline fixed at RTL freeze | lane 2,475,725 um2, top 11,716,260 um2, both at their goals | sign-off, run 13 |
| Utilization, lane | 53%, within one point | 53.58% of the core less the SRAMs | `make utilization`, run 17 |
| Utilization, top logic region | 50%, within one point | 50.65% of the 472.80 um spine less the bus band | `make utilization`, run 17 |
| Channels between lanes | at most 40 um, no gcell over its tracks | 39.9 um; by the route guides no gcell of either channel over its adjusted tracks (worst 0.977, west channel, Metal4) | `make utilization`, `make channel-congestion`, run 17 |
| Scan chains | at most 2,000 flops | lane 3 chains of 1,624 to 1,625 flops; top 18 chains, the lanes' 12 and 6 of its own (852 to 1,261 flops), all shift without mismatch | `make scan-shift-final`, run 17 |
| Static IR drop | at most 2% per rail at 1.25 times peak | VDD 0.869% and VSS 0.904%, the sum of both levels' worst drops at 1.25 times the peak window's power (top 240.3 mW at the typical corner); the top's own drops are 7.660 mV and 8.220 mV | `make ir-sum`, run 17 |
| Current density | under 70% of the LEF limit at 1.25 times peak | worst strap 40.8% (Metal1 `VSS` rail in the spine), worst via 31.4% (TopVia2 of `VSS`), on the combined top and lane network | `make em-check`, run 17 |
| Clock slew | at most 150 ps | lane 91.4 ps; top 74.6 ps | sign-off, run 17 |
| Lane cells | about 16,000 planned, corrected to about 34,000 | 34,689 logic cells, 4,927 registers | sign-off, run 17 |
| Top cells | about 14,000 planned, corrected to about 16,000 | 15,982 logic cells, 6,745 registers | sign-off, run 17 |
| Coverage | 90% of lines and branches | lane 97.9% and 94.3%; top 98.5% and 95.4% | sign-off, run 17 |
| Mutants | 85% of 30, 70% of 20 in control | lane 26 of 30 (86.7%) with its extra bench, 24 of 30 (80%) by its own bench alone, which binds at a release; control 18 of 20 (90%), 17 of 20 by its own bench (the lane's release run on run 12's build); top 27 of 30 (90%), control 20 of 20 | sign-off, run 17 |

Open items, each with its best figure:

- Review finding U2, the top's flow not repeating between clean builds: the
  cause is fixed in 848ec86, and two clean builds of one commit have not
  been compared since. The count of excepted endpoints has been 5,066,
  5,080, 5,068 and 5,072 in runs 12 to 15 (run 15 on new RTL), 5,074 in
  run 16 on the lane with diodes, and 5,094 in run 17 with the reset
  share's exceptions.
- The lane's mutant score at the release bars, as above. No survivor of the
  lane's own bench can be shown from the top's ports
  (`runs/lane_mutants_top_ports.rst`).
- The top's hold margin is 9 ps at the fast corner, at the chain head
  `u_merger/u_output_fifo/vox_data[59]$_DFF_PN0_/SCD` from `scan_in[13]`,
  which the ECO's hold script left because its setup (0.458 ns by the
  estimate) is under the script's 0.6 ns floor for a buffer; the next
  endpoint has 24 ps.
- Review finding T5 (tie cells of lane pins placed far from their pins), as
  `doc/design_review.rst` gives it.
- Review finding U4: a misplaced beat that the converter takes in the
  edges before it enters reset still sets ALIGN_ERROR (low, kept and stated
  in the Interface document, section Resets).

`signoff/pending` holds one row, `vsc:crossings`, with a `tool:` reason.
The reset crossing from `core_running` into `u_running_sync` lies inside
`core_clk`. The crossings check takes no entry for it, and its help
(logic, crossings) lists reset-domain crossings as not judged. Entries of
scheme synchroniser, reset and other failed with "matches no crossing that
an earlier entry has not taken" on run 15's placed top and again on its
first-ECO top, also when placed ahead of every other entry, and an entry
of scheme synchroniser placed first failed the same way on run 16's placed
top and again on its final top (eco3), each with signoff 1.6d. It stays, since the check does not judge the crossing at all. The crossing is listed as a
comment in `signoff/vsc.toml`, and
`make crossing-check` stands in for it. The other open items are not
pending rows: none of them is a miss of the sign-off or of an own check.
The top's surviving mutants fall within its 85% and were not studied
further.

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout with its Python module (`$PYTHON_EXE`), and the IHP
SG13G2 kit in `$PDK_ROOT`. The model and case generator need Python 3 with
NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs: sign-off groups lock, design, bench, coverage and mutants at the top and lock, design, bench at the lane, the lane flow through placement, early sign-off of both levels, the floorplan and scan check, the four-state simulation, the crossing check and the antenna check's cases |
| `make lane-place`, `make lane` | lane flow to placement, or to the end |
| `make lane-parasitics`, `make lane-eco` | sign-off's extraction of the routed lane, then the timing and electrical ECO on it (flow variant `eco`), ending with its antenna rounds (`make lane-eco-antennas`): the strict antenna check of the ECO's GDS, and a diode beside each gate that it finds over the limit (for a gate inside an SRAM, a buffer that drives its pin alone), routed in a round of the ECO on its own database; a second round follows a first that changed anything |
| `make top-parasitics`, `make top-eco` | the same on the routed top: the repair also times the top's chain inputs for setup, puts a delay cell on each hold endpoint that it leaves, takes out the flow's repair diodes, and routes the changed nets incrementally with the antenna repair (flow variant `eco`) |
| `make top-eco-parasitics`, `make top-eco2` | the top's second ECO round on sign-off's extraction of the first: the repair again, and shorter delay cells on chain-input paths with under 0.15 ns of setup where hold allows (flow variant `eco2`) |
| `make top-eco2-parasitics`, `make top-eco3` | the top's third ECO round on sign-off's extraction of the second: a `sg13g2_buf_8` beside the driver of each net over 150 um whose slew is over 90% of the limit, and of each net whose driver is over its capacitance limit, then the timing repair again (flow variant `eco3`, which is signed off) |
| `make top-eco-antennas` | the same antenna rounds on the top's third ECO round, written back into `eco3`; a gate inside a lane is reported and left |
| `make lane-views-base`, `make lane-views`, `make top-views` | Liberty of a level, one corner a session, and its LEF; the top is built on the lane's base views and signed off on the ECO's |
| `make handoff` | GDS, LEF, Liberty, netlist, sign-off's SPEF of each corner and SDC of both levels, the tap and strap table, and the IR and current-density reports, in `build/handoff` (after both sign-off runs) |
| `make signoff` | both levels from a clean checkout to GDS with their ECOs, both sign-off runs, the hand-off and every own check; fails unless both verdicts are SIGNOFF PASS and every check passes; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change of layout |
| `make flat-timing`, `make utilization`, `make ir-sum`, `make em-check`, `make channel-congestion` | own checks on the levels' ECO databases and sign-off results (`TOP_VARIANT=base` points them at the top's routed database); the channel check reads the top's global route |
| `make antenna-strict` (`antenna-strict-lane`, `antenna-strict-top`) | own check of antenna ratios on each level's final GDS, with the macros' metal and gates, by the kit's antenna deck changed so that a diffusion counts only from the layer whose metal joins it to the gate (`scripts/antenna_strict.sh`); `make antenna-cases` shows it pass one drawn gate and fail two |
| `make top-place`, `make top-grt`, `make top` | top flow to placement, through global route and its repair, or to the end |
| `make floorplan-check` | utilization, keep-outs, pin sides, macro orientation, chains, layers, supplies |
| `make four-state` | four-state reset simulation of the RTL in Icarus |
| `make crossing-check` | the testbench in Verilator with a monitor bound in that fails when an input of a crossing's core half changes between `core_clk` edges, at a core reset during a write and during a memory test |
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
