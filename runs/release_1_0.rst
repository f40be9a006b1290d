Release 1.0
===========

Release 1.0 is commit a313501, the first commit that carried this record.
The commits after it change the top's flow (848ec86 to edf6f80, see review
finding U2) and documents, and no complete ``make signoff`` of them is
recorded here. Release 1.0's figures come from
run 13, ``make signoff CORES=10`` on a clean clone of commit de3070b, with
the build folder empty at the start (15:10 to 18:36, 206 minutes). The flow,
constraints and sign-off inputs of de3070b equal those of run 12's commit
d24da03 but ``runs/signoff.csv``, which the top's run with ``--record``
renewed from run 12; the commits from de3070b to the release commit change
documents only.

Commits 70d71bb and de3070b carried a README and this record written before
run 13, from run 12's figures, on the reading that the flow repeats exactly
at a fixed thread count. Run 13 did not bear that out at the top, and the
release commit replaces those texts with run 13's figures.

The design is not signed off: in run 13 the top's sign-off fails and the
top's utilization is over its band. At the release bars the lane's mutant
score counts its own bench alone, 24 of 30 (80%, at least 85%).

Run 13
------

Stages, in the order ``make signoff`` gives them: the lane's flow, its base
views, the top's flow to global route beside the lane's extraction, ECO,
views and sign-off, then the top's detailed route, the top's two ECO rounds
with sign-off's extraction between them, the top's sign-off, and the own
checks and hand-off with ``make -k``.

Lane sign-off (``build/signoff/vsc_lane``)::

    PASS  mutants      2 of 2 items passed, 1243 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS vsc_lane: 31 passed; not applicable: rebuilt, levels, faults

Top sign-off (``build/signoff/vsc``, flow variant ``eco2``)::

    FAIL  electrical   25 of 28 items passed, 112 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output6179/X 636.8 fF (at most 600)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst output6179/X 636.8 fF (at most 600)
            fail capacitance/mbist/slow_1p08V_125C: 1 pins over; worst output6179/X 636.8 fF (at most 600)
    FAIL  record       66 of 67 items passed, 0 s
            fail excepted_endpoints: 5080, recorded as 5066 (within 0.02)
    SIGNOFF FAIL vsc (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

``output6179`` is the port buffer of ``vox_data[33]``. It stands in the spine
at (1696.8, 1383.5) um, and its pin is on the east edge in the east channel,
about 1,550 um away.

The lane's databases, views and sign-off figures equal run 12's (the final
DEF, LEF and Liberty compared byte for byte; of 247 figures only the bench's
run time differs). The top's differ:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure (sign-off, ``eco2``)
     - Run 12
     - Run 13
   * - setup, slow (func and mbist)
     - +0.264 ns
     - +0.394 ns
   * - hold, fast
     - +0.038 ns
     - +0.033 ns (shift)
   * - clock slew
     - 63.8 ps
     - 67.8 ps
   * - cell area
     - 720,582 um2
     - 723,737 um2
   * - placed cells
     - 28,966
     - 29,169
   * - timed and excepted endpoints
     - 50,293 and 5,066
     - 50,300 and 5,080
   * - port capacitance, worst
     - within 600 fF
     - 636.8 fF (``output6179/X``)
   * - repair diodes taken out in the first ECO round
     - 819
     - 823
   * - verdict
     - FAIL on the record alone (then renewed)
     - FAIL on electrical and record

Where the builds part: the top's results of both runs were compared stage by
stage. Synthesis, floorplan, grid and I/O placement databases are equal byte
for byte. After global placement the databases differ in their bytes, but a
listing of every instance's master and location and every net's connections
and pins is equal. The clock tree step's log is the first to differ: its
leaf-tap messages (``flow/common/clock_leaves.tcl``, FLW-0952) name the same
taps in another order, since the step walks ``getNets`` of the block, whose
order after the tree builder differs between the runs. From there placement,
repair and routing part. The step's order is not the only possible source;
the stages after it were not compared further.

Own checks, in the same run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Run 13
   * - ``four-state``
     - FOUR-STATE PASS
   * - ``scan-shift-final``
     - lane 3 chains of 1,624 to 1,625 flops; top 18 chains (the lanes' 12,
       two of 852 and four of 1,258 to 1,260); no mismatch, no unknown; PASS
   * - ``flat-timing``
     - setup +0.394 ns (func and mbist, slow), hold +0.033 ns (shift, fast);
       the lanes' flat hold within 1 ps of their own sign-off; PASS
   * - ``utilization``
     - lane 53.46% (band 52% to 54%) PASS; top 51.22% (band 49% to 51%)
       FAIL; channels 39.90 um
   * - ``channel-congestion``
     - no gcell over its adjusted tracks; worst 0.991 (west channel,
       Metal5); PASS
   * - ``ir-sum``
     - VDD 0.831%, VSS 0.846% at 1.25 times peak (lane 0.538 and 0.464 mV,
       top 7.440 and 7.660 mV); PASS
   * - ``em-check``
     - worst 34.0% (Metal1 ``VSS`` in the spine), via 31.4% (TopVia2 at a
       north tap); PASS

``make handoff`` wrote every file that ``doc/integration.rst`` lists to
``build/handoff``, from run 13's databases.

Release runs
------------

The release runs were not repeated on run 13. On run 12's build at commit
c23da96 the lane's release run gave SIGNOFF FAIL on its mutants (24 of 30
by its own bench; 30 groups pass), and the top's gave SIGNOFF PASS (31
groups, record 67 of 67), its level check reading the lane's sign-off of run
12 (``build/signoff/vsc_release``; the lane's release run was written
outside ``build/signoff``).

Stricter antenna deck
---------------------

Sign-off's drc group runs the kit's antenna deck, which counts a driver that
only a higher metal joins. The stricter copy of the deck that the kit's
closing notes give (the driver's diffusion counted only where a lower layer
joins it) was run by hand on run 12's top GDS (``vsc``, flow variant
``eco2``), in deep mode with two threads: 20 minutes, exit 0, Ant.b items
only. By lane-local coordinates and the cell under them:

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Cell
     - Gate
     - Ratio
     - Layers
   * - ``vsc_lane``
     - ``u_window.g_bank[1].u_sram/u_macro`` at (1040.99, 1438.3)
     - 259.9
     - Metal2 92.6, Metal3 160.9, Metal4 5.5
   * - ``vsc_lane``
     - ``u_window.g_bank[0].u_sram/u_macro`` at (372.98, 1438.3)
     - 259.7
     - Metal2 258.8
   * - ``vsc_lane``
     - ``u_window.g_bank[0].u_sram/u_macro`` at (372.98, 1442.6)
     - 222.2
     - Metal2 221.3
   * - ``vsc_lane``
     - ``u_window.g_bank[2].u_sram/u_macro`` at (349.01, 339.3)
     - 215.3
     - Metal2 and Metal3
   * - ``vsc``
     - D or scan input of ``u_merger/u_output_fifo/vox_data[7]`` at
       (1746.4, 1769.6)
     - 200.3
     - up to Metal4

The lane cell stands four times in the top, so each lane carries the first
four. The limit is 200; the kit's notes let a ratio up to 220 stand, which
only the last meets. This is review finding U1, open in release 1.0.

Run 12
------

Run 12, ``make signoff CORES=10`` on a clean clone of commit d24da03 (10:05
to 12:55, 170 minutes), gave the lane SIGNOFF PASS and the top SIGNOFF FAIL
on the record alone: 5,066 endpoints under timing exceptions against 5,086
recorded from run 11's two ECO rounds, which had been run by hand. Every own
check passed (top utilization 51.00%). The top's sign-off with ``--record``
on run 12's databases renewed ``runs/signoff.csv`` and passed (30 groups;
record not applicable).

Not run or not checked
----------------------

- No ``make signoff`` of this commit; run 13 is of de3070b, and the commits
  after it change documents only.
- The release runs on run 13's build.
- The lane's four surviving mutants have no test from the ports, and the two
  that the extra bench catches (0 and 32) have none from the top's ports
  (``lane_mutants.rst``).
- Review finding T5 stays open (``doc/design_review.rst``).
- The stricter antenna deck was run on run 12's top GDS, not on run 13's,
  and finds U1 above; the lane's GDS was not run through it on its own.
