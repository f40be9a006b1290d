Run 10: make signoff from a clean checkout
==========================================

``make signoff CORES=14`` ran once, as one command, in a clean clone of
commit 5f6e722 with ``build`` linked to an empty folder. It rebuilt the lane,
its sign-off extraction, ECO and views, the top (run 10), the hand-off views,
then ran ``signoff run`` whole on both levels and every own check. It started
at 13:20 and ended at 18:18 (UTC, 2026-12-22) with exit status 2, from the two own
checks that failed (below); every check ran.

Lane
----

The lane's build repeated the second build and the ECO exactly: the flow
stages ran in 1,493 s (route 909 s, detailed router ending at 0 violations;
two antenna rounds of 7 and 2 diodes), and the ECO on sign-off's extraction
read the same figures as ``lane_eco.rst``::

    == before the ECO
    worst slack max -0.791
    worst slack min 0.067
    tns max -22.840
    setup violations 69, hold violations 0
    == after repair, changed nets estimated
    worst slack max 0.468
    worst slack min 0.150
    [INFO FLW-0924] ECO cells: 188 inserted, 51 resized, 0 removed, 0 moved without resizing

Top
---

The top flow took 9,980 s, 9,045 s of them in the route stage at 14
threads. Its global route ended with no overflow after 5 extra iterations
(Metal2 at 0.2 of its tracks, ``flow/common/fastroute.tcl``)::

    Total          1985623        639057           32.18%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5311087 um

The detailed route went from 34,678 violations at its first iteration to 0.
Four antenna rounds followed, each ending at 0 router violations::

    [INFO GRT-0012] Found 119 antenna violations.
    [INFO GRT-0015] Inserted 141 diodes.
    [INFO GRT-0012] Found 34 antenna violations.
    [INFO GRT-0015] Inserted 34 diodes.
    [INFO GRT-0012] Found 9 antenna violations.
    [INFO GRT-0015] Inserted 9 diodes.
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.

The routed wire is 4,701,089 um. The flow's final report reads
``worst slack max -0.00`` and ``tns max -0.00`` at the slow corner on its
own extraction, but it lists slew misses of up to 4.37 ns against 2.51 at
the FIFO latch gates (``u_merger/u_output_fifo/u_fifo/g_entry[0].u_gate``),
since the repair after global route is left out (``top_route9.rst``). The
GDS merged the lane ECO's GDS. ``vsc_route.png`` is this database.

Lane sign-off
-------------

``signoff run signoff/vsc_lane.toml`` on the ECO database, whole, at the
command's default parallelism (drc 2,418 s)::

    OPEN  mutants      1 of 2 items passed, 1013 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  drc          3 of 3 items passed, 2418 s
    PASS  record       67 of 67 items passed, 0 s
    SIGNOFF OPEN vsc_lane (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, goals, faults

Every other group passes, slack (54 items), electrical (28), clocks, lvs,
routing, antenna, gatesim (22), power and ir among them. The mutants are the
same six survivors as in ``lane_eco.rst``; their pending row gives the
reason each is left.

Top sign-off
------------

``signoff run signoff/vsc.toml`` on the base database, whole (drc 1,868 s),
about 31 minutes::

    OPEN  electrical   13 of 28 items passed, 139 s
            fail slew/func/slow_1p08V_125C: 81 pins over; worst u_merger/u_output_fifo/u_fifo/g_entry[0].u_gate/u_cell/GATE 4.879 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 88 pins over; worst output6088/X 571.8 fF (at most 300)
    OPEN  slack        49 of 60 items passed, 142 s
            fail setup/func/slow_1p08V_125C: -0.73877 ns (at least 0), u_merger/held_select[2]$_DFF_PN0_/Q to u_merger/u_output_fifo/u_fifo/g_entry[0].u_gate/u_cell/GATE; 11 of 15018 endpoints miss, by 4.576 ns in all
            fail hold/func/slow_1p08V_125C: -0.038869 ns (at least 0), scan_in[15] to u_merger/g_lane[3].u_lane/g_entry[5].stored[18]$_DFF_P_/SCD; 1 of 14666 endpoints miss, by 0.03887 ns in all
            fail hold/func/fast_1p32V_m40C: -0.095226 ns (at least 0), u_distributor/win_addr[27]$_DFF_PN0_/Q to u_bist_sequencer/fail_seen[21]$_DFF_PN0_/SCD; 7 of 14666 endpoints miss, by 0.3129 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.095226 ns (at least 0), u_distributor/win_addr[27]$_DFF_PN0_/Q to u_bist_sequencer/fail_seen[21]$_DFF_PN0_/SCD; 37 of 15007 endpoints miss, by 0.9557 ns in all
    OPEN  clocks       21 of 24 items passed, 290 s
            fail slew/func/typ_1p20V_25C: 281.26 ps (at most 150), u_distributor/win_bank[0]$_DFF_PN0_/CLK; 10 of 6742 pins over
    PASS  power        4 of 4 items passed, 608 s
    PASS  ir           2 of 2 items passed, 734 s
    PASS  lvs          10 of 10 items passed, 901 s
    PASS  mutants      2 of 2 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 1868 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail vsc_lane: build/signoff/vsc_lane/report.json says OPEN
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vsc: run once with --record, and commit it
    SIGNOFF FAIL vsc (not signed off): 26 passed; failed: record; open: slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults

Against run 9's sign-off, setup improved from -4.427 ns (23 endpoints) to
-0.739 ns (11), the worst hold from -0.122 to -0.095 ns, clock slew from
359.4 ps on 14 pins to 281.3 ps on 10, slew misses from 96 to 81 pins and
capacitance misses from 107 to 88. The two builds differ in the global
route (Metal2 at 0.2 of its tracks and 60 extra iterations, against 0.25),
which changed the placement of the repair before it. The remaining setup
misses are again behind the skipped repair after global route: a FIFO
latch enable with 4.88 ns of slew. The hold misses at fast are scan
inputs of the BIST sequencer fed from the distributor's window address
registers; at slow and typical one scan input of the merger fed from
``scan_in[15]``.

Record. The record group needs rows for ``vsc`` in ``runs/signoff.csv``,
which no earlier top run had written. ``signoff run signoff/vsc.toml
--record`` was then run whole on the same database (same clone, its own
output folder, about 30 minutes). Every group gave the same verdict, and
the file now holds the top's 65 figures (setup -0.738768 ns, hold -0.095226
ns, 239.339 mW)::

    PASS  drc          3 of 3 items passed, 1782 s
    N/A   record       65 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vsc (not signed off): 26 passed; open: slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record

Own checks
----------

``make -k`` of the own checks on both levels' results; flat-timing and
channel-congestion failed, so ``make signoff`` ended with exit 2::

    FOUR-STATE PASS                      (199 cycles of control outputs checked)
    SCAN-SHIFT PASS                      lane: 3 chains of 1,621 flops, 3,306 shift cycles
    SCAN-SHIFT PASS                      top: 18 chains, 26,194 flops, 0 mismatches, simulation 775 s
    FLAT_TIMING FAIL: func slow_1p08V_125C setup -0.859 hold -0.364 ns; func typ_1p20V_25C setup 1.679 hold -0.236 ns; func fast_1p32V_m40C setup 3.080 hold -0.175 ns; shift slow_1p08V_125C setup 1.495 hold -0.364 ns; ...
    utilization 51.76% (target 53%, band 45% to 54%)          lane
    utilization 48.59% (target 50%, band 42% to 51%)          top logic region
    west channel 39.90 <= 40.0, east channel 39.90 <= 40.0
    CHANNEL_CONGESTION FAIL: channel west Metal3 has 1 gcells over capacity (worst 1.107 at (1375.2, 1836.0) um); channel west Metal4 has 2 gcells over capacity (worst 1.128 at (0.0, 1814.4) um); channel east Metal4 has 1 gcells over capacity (worst 1.238 at (3268.8, 1814.4) um)
    rail    lane mV    top mV  sum x1.25  % of supply  limit %
    VDD       0.845     9.150     12.494        1.041      2.0
    VSS       0.403     9.330     12.166        1.014      2.0
    IR_SUM PASS
     0.4017 vsc       VSS  Metal1     (1486.76, 2290.68)          0.1414    0.44 um     0.440
    EM_CHECK PASS

The status lines are the scripts' own; the FOUR-STATE, SCAN-SHIFT and
utilization lines are shortened to their figures. Flat timing
(``build/flat_timing/base``): the setup miss at slow is the top's own
(the output FIFO's latch gate, -0.859 ns flat against -0.739 ns at
sign-off); the path-delay group also misses by -0.781 ns from
``scan_in[0]`` into the scan input of ``u_lane0/u_window.bist_b_data[67]``,
which the top's sign-off against the lane's views does not show. Its hold
miss at slow is ``scan_in[15]`` into the merger, -0.364 ns flat against
-0.039 ns at sign-off. Hold inside the lanes stays met, 30 to 42 ps below
the lane's own run. ``vsc_congestion.png`` is the congestion picture of
this run's global route; the router's own map has no gcell over.

Hand-off
--------

``make handoff`` wrote GDS, LEF, Liberty for slow, fast and typical (one
corner a session), netlist, SPEF and the three modes' constraints of both
levels into ``build/handoff``; the top's are of its unsigned base database.
