Run 11: make signoff at the frozen outline
==========================================

``make signoff CORES=10`` ran once, as one command, in a clone of commit
57218ba with ``build`` linked to an empty folder. The lane's flow stages had
been built in the same clone by ``make lane lane-views-base CORES=10`` while
it stood at 3b3e885, whose lane sources, constraints and flow settings are
the same as 57218ba's. ``make signoff`` found them up to date, except the GDS
merge, which it ran again. It started at 03:34 and ended at 05:32 (UTC,
2026-12-23) with exit status 2. Every check ran.

The top's ECO stage and its second sign-off were added afterwards
(commits a6df226 to the release) and ran on the same build folder, as
described under ECO below.

Lane
----

The lane's flow took 33 minutes (detailed route 21 min 42 s) and ended at
``worst slack max 0.26`` on its own extraction. Its ECO on sign-off's
extraction placed 197 cells and resized 26. Its sign-off run, beside the
top's route::

    OPEN  mutants      1 of 2 items passed, 1474 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  record       67 of 67 items passed, 0 s
    SIGNOFF OPEN vsc_lane (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

Setup is +0.478 ns and hold +0.129 ns (fast corner), with no router or drc
violation, and the die area is 2,475,725 um2, the specification's goal.

Top
---

The top's flow took 57 minutes at 10 threads. Its placement matched try N's
at global placement, the channel pins ordered through their port buffers and
the top's chains on 17 west and 19 east pins. The clock taps added 124
buffers. After the repair at global route the estimate read +0.04 ns setup
and -0.01 ns hold with no slew or capacitance violator, and the global route
ended with no overflow. ``make channel-congestion`` passed on it (worst
Metal5 gcell 0.991 of its adjusted tracks, in the west channel at the die
edge).

The detailed route took 32 minutes in all. Its first pass ended at 0
violations in the fifth iteration (1,246 s), and three antenna rounds
followed, of 66, 8 and 1 violations. Try F's route had stalled for two hours
on the scan and bus pins at the south edge, which the pin change removed::

    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Took 1246 seconds: detailed_route ...

Top sign-off of the base build
------------------------------

``signoff run signoff/vsc.toml`` on the base database, whole::

    OPEN  slack        55 of 60 items passed, 113 s
            fail setup/func/slow_1p08V_125C: -0.094237 ns (at least 0), scan_in[14] to u_merger/held_select[1]$_DFF_PN0_/SCD
            fail hold/shift/fast_1p32V_m40C: -0.096737 ns (at least 0), u_input_fifo/u_fifo/write_gray[3]$_DFF_PN0_/Q to u_input_fifo/u_fifo/u_write_gray_sync/stage1[3]$_DFF_PN0_/D
    SIGNOFF FAIL vsc (not signed off): 25 passed; failed: clocks, electrical, goals, record; open: slack, levels; not applicable: frozen, rebuilt, faults

Electrical, clocks and the die-area goal passed, and failed only because
their pending rows were still listed. The record failed because the figures
moved with the outline (die area 11,716,260 um2 against run 10's
11,972,636). Clock slew is 81.1 ps at worst, against run 10's 281.3.

Two paths missed, each by under 0.1 ns:

- Setup in func and mbist from ``scan_in[14]``, timed against the fabric
  clock's budget into a ``core_clk`` chain head, through two hold delay
  cells. The flow's constraints had dropped the setup of the top's chain
  inputs (try K2), so the flow never saw it.
- Hold in shift of the Gray write pointer into its synchronizer, two
  endpoints at the fast corner. The flow's estimate had met them, and
  sign-off's extraction did not.

Own checks of run 11
--------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Check
     - Result
     - Figure
   * - four-state
     - pass
     - 199 cycles of control outputs checked
   * - scan-shift-final
     - pass
     - lane 3 chains (1,625, 1,625, 1,624), top 18 chains, no mismatch
   * - flat-timing
     - fail
     - shift hold -0.062 (slow), -0.069 (typical), -0.097 ns (fast), the
       sign-off miss above; every other mode and corner passes
   * - utilization
     - fail (top)
     - lane 53.46%, top 51.07% against 49 to 51%
   * - channel-congestion
     - pass
     - no gcell over its adjusted tracks
   * - ir-sum, em-check
     - pass
     - see the ECO's figures below

ECO
---

The top's ECO became a stage of ``make signoff`` after run 11 (commits
a6df226 to a582a36), and ran on run 11's build folder as ``make
top-parasitics top-eco``, then ``make top-eco-parasitics top-eco2``. Each
round reads sign-off's extraction of the database before it.

The first round (variant ``eco``) repairs setup with the top's chain inputs
timed as sign-off times them (``VSC_ECO``) and hold with a margin of
0.02 ns. It placed 7 delay cells and resized 2 cells, and on its estimate
setup stood at +0.050 ns and hold at +0.026 ns. It took four tries:

- With the electrical repair, on sign-off's extraction with the flow's 20%
  margins, 51 buffers went onto channel nets and legalization moved one
  1,219 um, which the ECO refuses (``legalization moved wire11958``).
  Sign-off had passed every electrical check of the base, so the top's ECO
  leaves that repair out.
- The setup repair then crashed in its slew estimate after buffer removal
  (signal 11 in ``Resizer::stitchTrees``), so buffer removal stays off.
- The third try routed its 18 changed nets in 3 minutes, and left the top
  at 51.07%, above the 51% bound.
- The fourth also took out the 829 diodes of the flow's antenna repairs
  (4,513 um2). The antenna repair after the ECO's route put back 357 and
  then 35, and the route ended clean after three rounds (39 minutes in all).
  Utilization went from 51.07% to 50.91%.

Sign-off of the first round (stopped after its slack group) read::

    FAIL  slack        58 of 60 items passed, 133 s
            fail setup/func/slow_1p08V_125C: -0.089535 ns (at least 0), scan_in[15] to u_merger/g_lane[3].u_lane/g_entry[0].stored[18]$_DFF_P_/SCD; 2 of 15017 endpoints miss, by 0.1058 ns in all

Hold passed in every mode, and the path from ``scan_in[15]`` lost 0.14 ns
against the round's estimate, through its two hold delay cells
(``sg13g2_dlygate4sd3_1``, 0.62 and 0.74 ns). The repair cannot shorten a
delay cell, since the kit's three delay cells have no common footprint.

The second round (variant ``eco2``) resized 3 cells and swapped 3 delay cells
on chain-input paths for ``sg13g2_dlygate4sd1_1``
(``flow/vsc/eco_scan_heads.tcl``)::

    [INFO FLW-0966] hold11711: sg13g2_dlygate4sd3_1 for sg13g2_dlygate4sd1_1, setup 0.401 hold 0.098 ns at u_merger/held_select[1]$_DFF_PN0_/SCD
    [INFO FLW-0966] hold11712: sg13g2_dlygate4sd3_1 for sg13g2_dlygate4sd1_1, setup 0.441 hold 0.148 ns at u_merger/g_hold[1].stored[89]$_DFF_P_/SCD
    [INFO FLW-0966] hold11743: sg13g2_dlygate4sd3_1 for sg13g2_dlygate4sd1_1, setup 0.465 hold 0.128 ns at u_merger/g_lane[1].u_lane/g_entry[2].stored[23]$_DFF_P_/SCD

Its first try crashed on a stale path list after the first swap (signal 11
in ``PathExpanded::expand``), and the script now asks for its paths again
after each swap. The round routed 6 nets again in 4 minutes.

Sign-off of the second round
----------------------------

``signoff run signoff/vsc.toml -D variant=eco2 --record`` on the second
round's database, whole (drc 2,961 s), about 50 minutes at a machine load
of about 14::

    PASS  slack        60 of 60 items passed, 148 s
    PASS  clocks       24 of 24 items passed, 342 s
    PASS  electrical   28 of 28 items passed, 144 s
    PASS  drc          3 of 3 items passed, 2961 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail vsc_lane: build/signoff/vsc_lane_release/report.json says FAIL
    SIGNOFF FAIL vsc (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

Setup is +0.269 ns (func and mbist at slow) and hold +0.022 ns (fast, every
mode). Clock slew is 81.3 ps at worst, port skew 0.285 ns, the die area
11,716,260 um2 (the goal), and the top's mutants 27 of 30, control 20 of 20.
The level check read the lane's newest report, that of its release run,
which fails on the lane's mutant score alone. The run wrote its figures to
``runs/signoff.csv`` (``--record``), so its record group did not compare.

Own checks of the final databases
---------------------------------

Run on the lane's ECO and the top's second round (``make four-state
scan-shift-final utilization channel-congestion flat-timing handoff ir-sum
em-check`` in the same build folder):

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Check
     - Result
     - Figure
   * - four-state
     - pass
     - 199 cycles of control outputs checked
   * - scan-shift-final
     - pass
     - lane 3 chains (1,625, 1,625, 1,624); top 18 chains (lanes' 1,624 to
       1,625, top's 852, 852, 1,260, 1,260, 1,260, 1,258), no mismatch
   * - flat-timing
     - pass
     - setup +0.502 ns (func and mbist, slow), hold +0.020 ns (fast); the
       lanes' hold inside the top within 1 ps of the lane's own sign-off
   * - utilization
     - pass
     - lane 53.46%, top 50.91%
   * - channel-congestion
     - pass
     - run 11's global route, worst Metal5 gcell 0.991
   * - ir-sum
     - pass
     - at 1.25 times peak, VDD 9.598 mV (0.800%) and VSS 10.180 mV
       (0.848%) against 24 mV; the top's own worst drops 7.140 and
       7.680 mV, the lane's 0.538 and 0.464 mV
   * - em-check
     - pass
     - worst strap 32.4% (Metal1 ``VSS`` rail in the spine at (1,770.14,
       1,746.36) um), worst via 31.4% (TopVia2 of ``VSS`` at (639.28,
       3,568.10) um), against 70%

Release runs
------------

``signoff run --release`` on the same databases:

- lane: ``SIGNOFF FAIL vsc_lane (not signed off): 30 passed; failed:
  mutants`` (24 of 30, as above).
- top, first run: ``SIGNOFF FAIL vsc (not signed off): 29 passed; failed:
  levels, record``. It started before the figures were recorded and
  compared them with run 10's.
- top, second run, after the figures were recorded: ``SIGNOFF FAIL vsc (not
  signed off): 30 passed; failed: levels``. The record group passed
  (67 of 67), and the level check failed on the lane's release report.

Not run or not checked
----------------------

``make signoff`` was not run end to end at the release commit. The ECO
stages were added after run 11 and run on its build, each round once its
script was right (the failed tries are listed above). The top's mutant
survivors and the lane's six were not studied further in this run.

