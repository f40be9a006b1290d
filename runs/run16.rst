Run 16: antenna diodes at the SRAM pins and the strict antenna check
====================================================================

Run 16 is a build of both levels in a clean clone on a new machine, with the
build folder empty at the start. It started as ``make signoff CORES=10`` at
commit 555f191 at 00:24, which adds the lane's antenna diodes
(``flow/vsc_lane/antennas.tcl``), and was brought forward as the commits
below landed. None of them changes a step that had already run.

- The lane's first ECO stopped on its legalization guard (below). Commit
  35f52a7 fixes the guard, and ``make lane-eco lane-views`` and
  ``make lane-signoff`` were run again by hand.
- Commit df6276e adds the lane ECO's antenna round and c7e5f9a the top's.
  The lane's round was run by hand (``make lane-eco-antennas lane-views``)
  after the first ECO round, before its sign-off.
- The original ``make signoff`` ended after the top's route, since its lane
  closure had failed. The top's later steps were run in the Makefile's
  order by a script at c7e5f9a (``make top``, ``top-parasitics``,
  ``top-eco``, ``top-eco-parasitics``, ``top-eco2``,
  ``top-eco2-parasitics``, ``top-eco3``, ``top-eco-antennas``), with the
  top's sign-off run once, with ``--record`` (section Top).

Lane
----

The lane flow took 29.6 minutes to GDS (1,774 s by the flow's own table).
Before detailed placement ``flow/vsc_lane/antennas.tcl`` reported::

    [INFO FLW-0932] antenna diodes placed: 1248 at SRAM inputs, 256 at gates that SRAM outputs drive, 369 at gates that lane inputs drive

Detailed placement then moved cells by 3.0 um on average and 55.4 um at
most. A script read the placed database: each SRAM input's diode lies 23.1
to 66.0 um from its pin (median 32.6 um, in x plus y). Global route needed
four antenna rounds (99, 79, 7 and 4 violations, then none), and detailed
route ended with 0 violations and no antenna violation. The flow's report
gives setup +0.33 ns.

The strict antenna check on the lane's base GDS (``scripts/antenna_strict.sh``,
KLayout 700 s on four threads) found no SRAM input over the limit. It found
one gate, at (1296.685, 961.135) and (1296.685, 963.100) um, over it::

    gate at (1296.685, 961.135) um in vsc_lane: Ant.b_Metal4 ratio 200.5
    gate at (1296.685, 963.100) um in vsc_lane: Ant.b_Metal4 ratio 200.5
    ANTENNA_STRICT FAIL: 8 rule results over the limit, worst 200.5 (Ant.b_Metal4)

The cell there is ``hold6490``, a ``sg13g2_dlygate4sd3_1`` on net
``u_window.write_data[25]``, which the flop ``win_data_q[25]`` drives and
which also feeds the scan input of ``win_data_q[22]``. The flow's antenna
check passed it, since the driver's diffusion protects the net there; in
the layout the driver joins the gate only above Metal4.

The lane's first ECO stopped after its repair::

    [INFO FLW-0927] largest growth of a moved cell's nets at legalization 205.4 um (u_window.g_bank\[3\].u_sram/u_macro)
    Error: eco.tcl, 207 legalization lengthened the nets of u_window.g_bank\[3\].u_sram/u_macro by 205.37000000000006 um

The guard summed the growth of every net of each cell that was not locked,
and an SRAM is FIRM, never locked and never moved. Its 380 nets grew by
205 um in all, since the buffers that the ECO puts at its outputs now sit
behind the row of diodes in front of the pins. Commit 35f52a7 measures only
the cells that legalization may move (status PLACED). The ECO then gave::

    [INFO FLW-0924] ECO cells: 158 inserted, 34 resized, 0 removed, 0 moved without resizing
    [INFO FLW-0927] largest growth of a moved cell's nets at legalization 127.0 um (hold8668)
    [INFO FLW-0921] 369 nets are routed again
    [INFO FLW-0922] ECO took 13 minutes

The strict check of the ECO's GDS (806 s) found the same gate at 200.5, on a
net that the ECO had not touched. The antenna round (``make
lane-eco-antennas``) then put one diode beside it::

    [INFO FLW-0945] strict_antenna_1 beside hold6490 on net u_window.write_data\[25\]
    [INFO FLW-0927] largest growth of a moved cell's nets at legalization 7.6 um (strict_antenna_1)
    [INFO FLW-0921] 1 nets are routed again
    [INFO FLW-0922] ECO took 6 minutes

and its detailed route ended with 0 violations and no antenna violation.
``make antenna-strict-lane`` on the final GDS
(``build/vsc_lane/results/ihp-sg13g2/vsc_lane/eco/6_final.gds``) took
14 minutes and gave::

    0 gates over the limit
    ANTENNA_STRICT PASS

The lane's sign-off (``make lane-signoff``, 55 minutes) passed 30 groups and
failed the record alone::

    FAIL  record       66 of 67 items passed, 0 s
            fail excepted_endpoints: 22692, recorded as 22656 (within 0.02)
    SIGNOFF FAIL vsc_lane (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Its figures: setup +0.500 ns (func and mbist, slow), hold +0.145 ns (shift,
fast), clock slew 90.1 ps, 0 router violations, drc, lvs and antenna pass,
cell area 754,025 um2 (run 15: 743,888 um2), 47,303 placed cells, power
49.2 mW, mutants 26 of 30 with the extra bench, control 18 of 20, coverage
97.9% of lines and 94.3% of branches. The lane changed, so the record was
renewed by a second run with ``--record`` on the same database
(section Record).

``make utilization`` on the lane's final database gives::

    cell     47303 instances     754024.7 um2
    core 2448193.5 um2, SRAM footprints 1056669.1 um2, free 1391524.4 um2
    utilization 54.19% (target 53%, band 52% to 54%)
    UTILIZATION FAIL: utilization 54.19% outside 52% to 54%

The 1,874 diodes (1,248 + 256 + 369 + 1, 5.44 um2 each) take 10,200 um2, or
0.73 points, at the outline fixed at RTL freeze (run 15: 53.46%).

Top
---

The top was placed, its tree built and routed on the lane's base views
(``make lane-views-base``) beside the lane's ECO. Its flow took 51 minutes
to the routed database (placement repair 686 s, global route 259 s,
detailed route 1,914 s), with 0 router violations; the flow's report gives
setup +1.11 ns before the ECO.

The three ECO rounds, each on sign-off's extraction of the one before:

- ``eco`` (49 minutes): 925 repair diodes taken out, 71
  ``sg13g2_dlygate4sd3_1`` inserted, 775 nets routed again; hold from
  -0.069 ns at 66 endpoints to +0.021 ns estimated.
- ``eco2`` (4 minutes): 5 cells; one chain head,
  ``u_merger/u_output_fifo/vox_data[59]$_DFF_PN0_/SCD``, got a
  ``sg13g2_buf_1`` at its pin and was left at -0.072 ns by the estimate,
  with 0.838 ns of setup, under the hold script's 0.9 ns floor for a delay
  cell.
- ``eco3`` (4 minutes): a ``sg13g2_buf_8`` beside
  ``u_merger/u_output_fifo/u_fifo/_1682_/Y`` (slew 2.418 ns against the
  limit of 2.507 ns) and a second ``sg13g2_buf_1`` at that chain head, which
  read -0.004 ns on eco2's extraction; hold +0.023 ns estimated.

The strict antenna check on eco3's GDS (KLayout 2,007 s on four threads)
found no gate inside a lane over the limit, and one gate of the top::

    gate at (1579.845, 942.240) um in vsc: Ant.b_Metal3 ratio 200.4
    gate at (1579.845, 943.945) um in vsc: Ant.b_Metal3 ratio 200.4
    ANTENNA_STRICT FAIL: 10 rule results over the limit, worst 200.4 (Ant.b_Metal3)

It lies in the clock gate of lane 2's output packer,
``u_merger/g_lane[2].u_lane/u_pack_gate/u_cell``, and the top's antenna
round (``make top-eco-antennas``) put a diode beside it on each of its two
input nets::

    [INFO FLW-0945] strict_antenna_1 beside u_merger/g_lane\[2\].u_lane/u_pack_gate/u_cell on net u_merger/g_lane\[2\].u_lane/net6376
    [INFO FLW-0945] strict_antenna_2 beside u_merger/g_lane\[2\].u_lane/u_pack_gate/u_cell on net u_merger/net7034

Its detailed route ended with 0 violations and no antenna violation
(3 minutes). ``make antenna-strict-top`` on the final top GDS
(``build/vsc/results/ihp-sg13g2/vsc/eco3/6_final.gds``, KLayout 2,496 s on
four threads), which holds the four lanes' layout, gave::

    0 gates over the limit
    ANTENNA_STRICT PASS

The top's sign-off was run once, with ``--record``, since the lane's
layout and views had changed (``signoff run signoff/vsc.toml -D
variant=eco3 --record --out build/signoff/vsc``, 61 minutes)::

    SIGNOFF PASS vsc: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.251 ns (func and mbist, slow), hold +0.023 ns (shift,
fast), worst slew 2.224 ns against 2.507 ns and worst capacitance 276.1 fF
against 300 fF at the slow corner, clock slew 69.0 ps, 0 router violations,
drc and lvs pass, 15,982 logic cells and 6,745 registers, cell area
717,252 um2, power 240.2 mW at the typical corner, 5,074 excepted endpoints,
mutants 27 of 30 (the survivors of run 15: 3, 18 and 24), control 20 of 20,
coverage 98.5% of lines and 95.4% of branches. The levels group read the
lane's sign-off of this run.

Record
------

The lane's sign-off was run a second time with ``--record`` on the same
database (57 minutes), gave SIGNOFF PASS (30 groups; record not
applicable) with the figures above, and wrote its rows of
``runs/signoff.csv``. The top's run above wrote the top's rows. Against the
rows of run 15: lane setup 0.478 to 0.500 ns, hold 0.129 to 0.145 ns, cell
area 743,888 to 754,025 um2, excepted endpoints 22,656 to 22,692; top setup
0.235 to 0.251 ns, hold 0.024 to 0.023 ns, cell area 713,781 to
717,252 um2, excepted endpoints 5,072 to 5,074.

Own checks
----------

On the databases and sign-off runs above:

================================ ======= =========================================================
Check                            Result  Figures
================================ ======= =========================================================
``make four-state``              pass    FOUR-STATE PASS
``make crossing-check``          pass    84,289 changes checked in ``+test=bist``, CROSSING-CHECK PASS
``make antenna-strict``          pass    no gate over the limit in either level's final GDS
``make scan-shift-final``        pass    lane: 3 chains of 1,624 to 1,625 flops; top: 18 chains, the lanes' 12 and 6 of the top's own (852 to 1,261 flops); no mismatch
``make flat-timing``             fail    shift, slow corner: setup -0.109 ns (TNS -1.865 ns); hold +0.017 ns (fast)
``make utilization``             fail    lane 54.19% (band 52% to 54%); top 50.76%, channels 39.9 um
``make channel-congestion``      fail    west channel: Metal3 3 gcells over (worst 1.038), Metal4 2 (worst 1.053)
``make ir-sum``                  pass    VDD 0.885%, VSS 0.814% at 1.25 times peak
``make em-check``                pass    worst 32.3% of the limit (Metal1 rail in the spine)
``make handoff``                 done    both levels' files in ``build/handoff``
================================ ======= =========================================================

The flat timing's failing paths run from ``core_rst_n`` through the reset
controller's test bypass into the lanes' reset trees, in shift, where
``test_mode`` hands the reset pin to the flops. The worst ends at
``u_lane0/cfg_r0_q[3]$_DFF_PN0_/RESET_B``::

    0.285    0.285 ^ core_rst_n (in)
    0.981    1.265 ^ input5697/X (sg13g2_buf_1)
    1.210    2.475 v u_reset_ctrl/_49_/Y (sg13g2_nand2_2)
    0.919    3.394 ^ u_reset_ctrl/_52_/Y (sg13g2_o21ai_1)
    0.552    3.946 ^ wire6892/X (sg13g2_buf_8)
    0.934    4.881 ^ u_lane0/input2057/X (sg13g2_buf_1)
    ...      (seven fanout buffers of the lane's reset tree)
    0.002    9.791 ^ u_lane0/cfg_r0_q[3]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
            10.000   max_delay
            -0.318   library recovery time
            -0.109   slack (VIOLATED)

Both levels bound their own reset tree by the same 10 ns
(``set_max_delay 10.0 -ignore_clock_latency -from`` the reset port, in the
top's and the lane's SDC of every mode), so each level's sign-off passes its
half (the top's shift setup is +1.136 ns on the lane's views), while the
path through both, 4.88 ns in the top and 4.91 ns in the lane, does not fit
one bound. Run 15's flat timing passed every mode (worst setup +0.373 ns);
the lane's reset tree was placed anew around the diodes in this run. The
bound was not split between the levels, and the top's part, whose input
buffer ``input5697`` is a ``sg13g2_buf_1`` driving 176 fF at a slew of
1.11 ns, was not resized; either needs a new build and sign-off. A copy of
the flat session (shift, slow corner) with ``replace_cell input5697
sg13g2_buf_4`` before its report, on the same netlists and parasitics,
gave the same endpoint +0.862 ns, its buffer 0.473 ns in place of 0.981 ns;
that is an estimate without placement or routing.

Not run or not checked
----------------------

- A second clean build of this commit, for review finding U2.
- The release runs (``--release``) of either level.
- The lane without the 625 precautionary diodes, whose utilization is
  estimated in the README.
