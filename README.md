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

The routed top of run 15 after its three ECO rounds, at the outline fixed at
RTL freeze (3,253.92 x 3,600.66 um): the spine between the lane columns, the
channels between the lanes at mid-height and the TopMetal2 straps over the
lanes, which are drawn from their abstract. `runs/vsc_lane_route.png` shows
the routed lane of run 12 after its ECO, which run 13 repeats.

**Status. Both levels give SIGNOFF PASS on the current RTL; the design is
not released.** Run 15 (`runs/run15.rst`) is `make signoff CORES=10` in a
clean clone, brought from b313cdc to cef0ea9 as the commits landed, none of
them changing what an earlier step had built. It is the first build of the
RTL of d76a79e, in which the converter and the lanes enter reset on a
`core_clk` edge through a synchronizer of `core_running`, so that their
outputs into the crossings' core halves never change between edges while
those halves run (review finding U3). `make crossing-check` fails on the RTL
before it and passes after (`runs/reset_crossing.rst`). In run 15:

- the lane's sign-off gives SIGNOFF PASS (31 groups), with the figures of
  runs 12 to 14;
- the top was routed clean and closed in three ECO rounds. The sign-off of
  the second failed on the slew of two long nets at the slow corner, and
  the third round (cef0ea9) put a `sg13g2_buf_8` beside their drivers. The
  sign-off of the third passed every group but the record (5,072 excepted
  endpoints against run 12's 5,066), and a second run of it with
  `--record` gave SIGNOFF PASS (30 groups) and renewed `runs/signoff.csv`;
- the own checks on those databases pass (flat timing, scan shift, four-state
  reset, crossing check, utilization, IR and current density), except
  `make channel-congestion`: by the route guides of the base route one gcell
  of the west channel is over its adjusted tracks on Metal3 (1.038) and one
  on Metal4 (1.128). The router's own usage there is 0.941 and 0.714, with
  no overflow. The requirement of no channel gcell over its tracks is
  therefore not met by the project's own measure in this build.

Run 14 (`make signoff` of edf6f80, `runs/run14.rst`) gave the lane SIGNOFF
PASS and failed the top on one input port buffer's capacitance (311.1 fF
against 300 fF) and on its record (5,068 excepted endpoints against 5,066).
Commit 6072a15 then sized the channels' input port buffers as
`sg13g2_buf_4`, and run 15 is the first build with it.

The top's flow did not repeat between runs 12 and 13 (review finding U2).
After global placement the tie step (`flow/common/ties.tcl`) deleted the
surplus tie cells in the sorted order of their Tcl handles, whose text is
the object's address, so the deletion order, and with it the ids of every
cell and net created later, followed the address-space layout of the run.
Commit 848ec86 deletes them in name order, walks the clock nets by name and
runs the top's flow with address randomization off. Two clean builds of one
commit have not been compared since, so U2 stays open. The lane's figures
have been equal in runs 12 to 15, and the top's excepted endpoints were
5,066, 5,080, 5,068 and 5,072 in runs 12 to 15.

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
names the run behind it (run 13 is at commit de3070b, run 14 at edf6f80 and
run 15 on the RTL of d76a79e), and the records are in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained | at least 400 Mvoxel/s | 400.0 Mvoxel/s at the ports, error bound stated in `tests/cases/README.rst` | bench `+test=workload` in run 15's sign-off |
| No bubble, 16-voxel segments | rows follow without a lost cycle | 400.0 Mvoxel/s over the steady bands, no lost cycle | bench `+test=short16` in run 15's sign-off |
| Accepted input rate | 300 MB/s (3 samples a core cycle) | 300.2 MB/s | bench `+test=workload` in run 15's sign-off |
| Setup, slow corner with 5% OCV | closed in every mode | lane +0.478 ns; top +0.235 ns in func and mbist | sign-off, run 15 |
| Hold, every corner | closed | lane +0.129 ns (fast); top +0.024 ns (fast, shift) | sign-off, run 15 |
| Flat timing across the hierarchy | setup and hold in every mode and corner | setup +0.373 ns (func and mbist, slow), hold +0.030 ns (shift, fast); the lanes inside the top read their own sign-off hold within 1 ps at the slow and typical corners and 13 ps at the fast one | `make flat-timing`, run 15 |
| Routing | no violation | 0 router violations and drc pass at both levels | sign-off, run 15 |
| Slew and capacitance | within the Liberty limits | lane within; top within, worst slew 2.218 ns against 2.507 ns and worst capacitance 265.9 fF against 300 fF at the slow corner, after the third ECO round buffered two nets that were over (2.576 ns and 2.538 ns) | sign-off, run 15 |
| Die area | the outline fixed at RTL freeze | lane 2,475,725 um2, top 11,716,260 um2, both at their goals | sign-off, run 13 |
| Utilization, lane | 53%, within one point | 53.46% of the core less the SRAMs | `make utilization`, run 15 |
| Utilization, top logic region | 50%, within one point | 50.52% of the 472.80 um spine less the bus band | `make utilization`, run 15 |
| Channels between lanes | at most 40 um, no gcell over its tracks | 39.9 um; **not met**: by the route guides one gcell of the west channel is over its adjusted tracks on Metal3 (1.038) and one on Metal4 (1.128), where the router's own usage is 0.941 and 0.714 (run 13: none over, worst 0.991) | `make utilization`, `make channel-congestion`, run 15 |
| Scan chains | at most 2,000 flops | lane 3 chains of 1,624 to 1,625 flops; top 18 chains, the lanes' 12 and 6 of its own (852 to 1,261 flops), all shift without mismatch | `make scan-shift-final`, run 15 |
| Static IR drop | at most 2% per rail at 1.25 times peak | VDD 0.809% and VSS 0.900%, the sum of both levels' worst drops at 1.25 times the peak window's power (top 240.7 mW at the typical corner); the top's own drops are 7.230 mV and 8.180 mV | `make ir-sum`, run 15 |
| Current density | under 70% of the LEF limit at 1.25 times peak | worst strap 31.5% (Metal1 `VSS` rail in the spine), worst via 31.4% (TopVia2 of `VSS` at a north tap), on the combined top and lane network | `make em-check`, run 15 |
| Clock slew | at most 150 ps | lane 93.3 ps; top 91.6 ps | sign-off, run 15 |
| Lane cells | about 16,000 planned, corrected to about 34,000 | 34,689 logic cells, 4,927 registers | sign-off, run 13 |
| Top cells | about 14,000 planned, corrected to about 16,000 | 15,982 logic cells, 6,745 registers | sign-off, run 15 |
| Coverage | 90% of lines and branches | lane 97.9% and 94.3% (run 13); top 98.5% and 95.4% (run 15) | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | lane 26 of 30 (86.7%) with its extra bench, 24 of 30 (80%) by its own bench alone, which binds at a release; control 18 of 20 (90%), 17 of 20 by its own bench (run 13, and the lane's release run on run 12's build); top 27 of 30 (90%), control 20 of 20 (run 15) | sign-off |

Open items, each with its best figure:

- The channel requirement (no gcell over its tracks): `make
  channel-congestion` fails on run 15's base route, by one gcell of the west
  channel on Metal3 (1.038, at the spine end) and one on Metal4 (1.128, at
  the die edge), counted from the route guides. It passed on run 13's route
  (worst 0.991). The cause of the change was not analysed, and mending it
  needs a new route of the top.
- Review finding U2, the top's flow not repeating between clean builds: the
  cause is fixed in 848ec86, and two clean builds of one commit have not
  been compared since. The count of excepted endpoints has been 5,066,
  5,080, 5,068 and 5,072 in runs 12 to 15 (run 15 on new RTL).
- The lane's mutant score at the release bars, as above. No survivor of the
  lane's own bench can be shown from the top's ports
  (`runs/lane_mutants_top_ports.rst`).
- Review finding T5 (tie cells of lane pins placed far from their pins), as
  `doc/design_review.rst` gives it.
- Review finding U1: the stricter copy of the kit's antenna deck, which
  sign-off does not run, finds gates of three SRAMs' input pins inside the
  lane at antenna ratios of up to 259.9 against 200 (`runs/release_1_0.rst`),
  which the kit's deck passes.

- Review finding U4: a misplaced beat that the converter takes in the
  edges before it enters reset still sets ALIGN_ERROR (low, kept and stated
  in the Interface document, section Resets).
- `make verdicts` reads the top's sign-off run without `--record`, whose
  record check failed before the figures were renewed, so `make signoff`
  in run 15's clone ends with that failure; the top's passing verdict is
  the second run (`runs/run15.rst`, section Record).

`signoff/pending` holds one row, `vsc:crossings`, with a `tool:` reason.
The reset crossing from `core_running` into `u_running_sync` lies inside
`core_clk`. The crossings check takes no entry for it, and its help
(logic, crossings) lists reset-domain crossings as not judged. Entries of
scheme synchroniser, reset and other failed with "matches no crossing that
an earlier entry has not taken" on run 15's placed top and again on its
first-ECO top, also when placed ahead of every other entry. The third
round's sign-off notes that nothing fails under the row; it stays, since
the check does not judge the crossing at all. The crossing is listed as a
comment in `signoff/vsc.toml`, and
`make crossing-check` stands in for it. The other open items are not
pending rows, since the list holds only items missed after three attempts.
The top's three surviving mutants (a BIST enable of lane 2's window, one bit of the output FIFO's commit count and an
unreset synchronizer stage) fall within its 85% and were not studied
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
| `make ci` | what CI runs: sign-off groups lock, design, bench, coverage and mutants at the top and lock, design, bench at the lane, the lane flow through placement, early sign-off of both levels, the floorplan and scan check, the four-state simulation and the crossing check |
| `make lane-place`, `make lane` | lane flow to placement, or to the end |
| `make lane-parasitics`, `make lane-eco` | sign-off's extraction of the routed lane, then the timing and electrical ECO on it (flow variant `eco`) |
| `make top-parasitics`, `make top-eco` | the same on the routed top: the repair also times the top's chain inputs for setup, puts a delay cell on each hold endpoint that it leaves, takes out the flow's repair diodes, and routes the changed nets incrementally with the antenna repair (flow variant `eco`) |
| `make top-eco-parasitics`, `make top-eco2` | the top's second ECO round on sign-off's extraction of the first: the repair again, and shorter delay cells on chain-input paths with under 0.15 ns of setup where hold allows (flow variant `eco2`) |
| `make top-eco2-parasitics`, `make top-eco3` | the top's third ECO round on sign-off's extraction of the second: a `sg13g2_buf_8` beside the driver of each net over 150 um whose slew is over 90% of the limit, then the timing repair again (flow variant `eco3`, which is signed off) |
| `make lane-views-base`, `make lane-views`, `make top-views` | Liberty of a level, one corner a session, and its LEF; the top is built on the lane's base views and signed off on the ECO's |
| `make handoff` | GDS, LEF, Liberty, netlist, sign-off's SPEF of each corner and SDC of both levels, the tap and strap table, and the IR and current-density reports, in `build/handoff` (after both sign-off runs) |
| `make signoff` | both levels from a clean checkout to GDS with their ECOs, both sign-off runs, the hand-off and every own check; fails unless both verdicts are SIGNOFF PASS and every check passes |
| `make flat-timing`, `make utilization`, `make ir-sum`, `make em-check`, `make channel-congestion` | own checks on the levels' ECO databases and sign-off results (`TOP_VARIANT=base` points them at the top's routed database); the channel check reads the top's global route |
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
