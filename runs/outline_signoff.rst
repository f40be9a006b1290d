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
