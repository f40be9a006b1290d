Release 1.0
===========

Release 1.0 is the commit that carries this record. Its figures come from
run 13, ``make signoff CORES=10`` on a clean clone of that commit, with the
build folder empty at the start. After run 13, on its build folder, both
levels were run with ``--release``.

This record and the README were written into the commit before run 13, from
run 12's figures: runs 12 and 13 build from the same flow inputs (the
commits between them change documents, run records, pictures and
``runs/signoff.csv`` only), and the flow repeats exactly at a fixed thread
count. The commit was landed only after each figure below had been compared
with run 13's reports and found equal. Run times are left out, since they
were not known when the record was written.

Both levels give SIGNOFF PASS in run 13, and every own check passes. The
design is not signed off at the release bars: the lane's mutant score counts
its own bench alone there, 24 of 30 (80%, at least 85%).

Run 13
------

Stages, in the order ``make signoff`` gives them: the lane's flow, its base
views, the top's flow to global route beside the lane's extraction, ECO,
views and sign-off, then the top's detailed route, the top's two ECO rounds
with sign-off's extraction between them, the top's sign-off, and the own
checks and hand-off with ``make -k``.

Lane sign-off (``build/signoff/vsc_lane``), the tool's lines without their
times::

    PASS  mutants      2 of 2 items passed
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS vsc_lane: 31 passed; not applicable: rebuilt, levels, faults

Top sign-off (``build/signoff/vsc``, flow variant ``eco2``)::

    PASS  levels       1 of 1 items passed
    PASS  record       67 of 67 items passed
    SIGNOFF PASS vsc: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` exited 0.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Lane
     - Top (``eco2``)
   * - setup, slow
     - +0.478 ns
     - +0.264 ns (func and mbist)
   * - hold, fast
     - +0.129 ns
     - +0.038 ns
   * - clock slew
     - 93.3 ps
     - 63.8 ps
   * - logic cells, registers
     - 34,689 and 4,927
     - 16,081 and 6,742
   * - line and branch coverage
     - 97.9% and 94.3%
     - 98.5% and 95.4%
   * - mutants, all and control
     - 26 of 30, 18 of 20 (with the extra bench)
     - 27 of 30, 20 of 20

Own checks, in the same run, all passing:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Run 13
   * - ``four-state``
     - FOUR-STATE PASS
   * - ``scan-shift-final``
     - lane 3 chains of 1,624 to 1,625 flops; top 18 chains (the lanes' 12,
       two of 852 and four of 1,258 to 1,260); no mismatch, no unknown
   * - ``flat-timing``
     - setup +0.502 ns (func and mbist, slow), hold +0.029 ns (fast); the
       lanes' flat hold within 1 ps of their own sign-off
   * - ``utilization``
     - lane 53.46% (band 52% to 54%), top 51.00% (band 49% to 51%); channels
       39.90 um
   * - ``channel-congestion``
     - no gcell over its adjusted tracks; worst 0.969 (east channel, Metal3)
   * - ``ir-sum``
     - VDD 0.881%, VSS 0.850% at 1.25 times peak (lane 0.538 and 0.464 mV,
       top 7.920 and 7.700 mV)
   * - ``em-check``
     - worst 31.4% (Metal1 ``VSS`` in the spine), via 31.4% (TopVia2 at a
       north tap)

``make handoff`` wrote every file that ``doc/integration.rst`` lists to
``build/handoff``.

Release runs
------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Verdict
     - Output folder
   * - lane, ``--release``
     - SIGNOFF FAIL, 30 groups pass; mutants fail: 24 of 30 caught (80%) by
       the lane's own bench
     - outside ``build/signoff``
   * - top, ``--release``
     - SIGNOFF PASS vsc: 31 passed; not applicable: frozen, rebuilt, faults
       (record 67 of 67)
     - ``build/signoff/vsc_release``

The lane's release run was written outside ``build/signoff``, so the top's
level check read the lane's sign-off of run 13 (SIGNOFF PASS, below the
release bars), not its release run. The top's release verdict therefore does
not carry the lane's release failure, and the design as a whole is not
signed off at the release bars.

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

Run 12, ``make signoff CORES=10`` on a clean clone of commit d24da03, gave
the same databases. Its top failed the record alone: 5,066 endpoints under
timing exceptions against 5,086 recorded from run 11's two ECO rounds, which
had been run by hand before they became stages of ``make signoff``. The
top's sign-off with ``--record`` on run 12's databases renewed
``runs/signoff.csv`` and passed (30 groups; record not applicable).

Not run or not checked
----------------------

- The lane's four surviving mutants have no test from the ports, and the two
  that the extra bench catches (0 and 32) have none from the top's ports
  (``lane_mutants.rst``).
- Review finding T5 stays open (``doc/design_review.rst``).
- The stricter antenna deck was run on run 12's top GDS, not on run 13's,
  and finds U1 above; the lane's GDS was not run through it on its own.
