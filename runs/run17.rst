Run 17: the reset bound shared between the levels, and the lane's antenna protection at its SRAM inputs only
============================================================================================================

Run 17 is a build of both levels in a clean clone, with the build folder
empty at the start. It started as ``make signoff CORES=10
SIGNOFF_FLAGS=--record`` at commit 2a07750 at 06:06, which

- shares the 10 ns reset bound out between the levels (the top brings
  ``core_rst_n`` to the lanes' pins within 3.5 ns, the lane's tree takes
  the other 6.5 ns with recovery, and the lane's timing views carry no check
  on the pin), and
- gives each lane SRAM input a diode, or moves the tie cell that alone
  drives it to the diode's place, and drops the 625 diodes that run 16 put
  beside gates of SRAM outputs and lane inputs.

It was brought forward by hand as the commits below landed; each step ran
in the Makefile's order (``/var/cache`` scripts, not committed, that call
the Makefile's targets).

- The lane ECO's antenna round at 2a07750 could not mend a gate inside an
  SRAM (section Lane). Commit e45ca89 puts a buffer in front of such a pin.
  The lane's first sign-off was stopped at that point to let the top go on,
  and stopping its recipe ended ``make signoff`` after the top's route. The
  lane's round was run by hand at e45ca89, then ``make lane-eco-antennas``
  (its check), ``make lane-views`` and ``make lane-signoff
  SIGNOFF_FLAGS=--record``.
- The top's steps from ``make top`` to ``make top-eco3`` were run by a
  script in the Makefile's order at e45ca89. The top's first sign-off, on
  that eco3, failed two groups (section Top). Commit 5ffe197 buffers a
  driver over its capacitance limit in eco3 (``flow/vsc/eco_slew.tcl``) and
  keeps the reset share's exception from the port only where the bypass
  can be on; 2532a59 and 6ce6c8b mend two faults of that script that its
  listing pass showed (below). ``make top-eco3``, ``make top-eco-antennas``
  and ``make top-signoff SIGNOFF_FLAGS=--record`` were then run at
  6ce6c8b, and the own checks after them.

Lane
----

The lane flow took 35 minutes to GDS (2,127 s by the flow's own table).
Before detailed placement ``flow/vsc_lane/antennas.tcl`` reported::

    [INFO FLW-0932] SRAM inputs: 592 antenna diodes placed, 656 tie cells moved in front of their pins

Detailed placement then moved cells by 2.7 um on average and 49.5 um at
most. Global route needed four antenna rounds (85, 63, 5 and 1 violations,
then none), and detailed route ended with 0 violations and no antenna
violation. The flow's report gives setup +0.33 ns. ``make utilization`` on
the base database gave 53.39%.

The lane's ECO gave::

    [INFO FLW-0927] largest growth of a moved cell's nets at legalization 118.6 um (hold8573)
    [INFO FLW-0924] ECO cells: 148 inserted, 27 resized, 0 removed, 0 moved without resizing
    [INFO FLW-0921] 350 nets are routed again
    [INFO FLW-0922] ECO took 12 minutes

The strict check of the ECO's GDS (KLayout 914 s on four threads) found one
gate over the limit, inside an SRAM::

    gate at (1234.175, 1401.057) um in vsc_lane: Ant.b_Metal2 ratio 200.8
    gate at (1234.175, 1402.870) um in vsc_lane: Ant.b_Metal2 ratio 200.8
    ANTENNA_STRICT FAIL: 12 rule results over the limit, worst 200.8 (Ant.b_Metal2)

The points lie in ``u_window.g_bank[1].u_sram/u_macro``, 10 um inside its
pin edge and 0.26 um in x from the pin ``B_DIN[23]``, whose nearest
neighbours are 1.3 um and more away. Its net (``net4293``, driven by the
``sg13g2_buf_8`` ``wire4300`` 185 um away) leaves the pin on Metal2 and
runs about 95 um on Metal2 away from it; its diode (``sram_antenna_193``, in the row in
front of the pin) joins that wire only through a Via2 and Metal3, read from
the GDS. The round at 2a07750 left the gate (``FLW-0944``: inside a macro).
The round at e45ca89 gave::

    [INFO FLW-0947] strict_buffer_1 drives u_window.g_bank\[1\].u_sram/u_macro/B_DIN[23] alone, from net net4293, for the gate at (1234.175, 1401.057)
    [INFO FLW-0924] ECO cells: 1 inserted, 0 resized, 0 removed, 0 moved without resizing
    [INFO FLW-0921] 2 nets are routed again
    [INFO FLW-0922] ECO took 11 minutes

and the strict check of the new GDS (725 s) gave::

    0 gates over the limit
    ANTENNA_STRICT PASS

The lane's sign-off with ``--record`` (``make lane-signoff
SIGNOFF_FLAGS=--record``, 51 minutes)::

    SIGNOFF PASS vsc_lane: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.487 ns (func and mbist, slow), hold +0.149 ns (fast),
the reset share +0.939 ns (every mode, slow: ``core_rst_n`` from 3.5 ns to
``u_stepper/a[17]$_DFF_PN0_/RESET_B``, with recovery), clock slew 91.4 ps,
0 router violations, drc, lvs and antenna pass, cell area 745,600 um2 (run
16: 754,025 um2), 45,927 placed cells, power 49.2 mW, 22,674 excepted
endpoints, mutants 26 of 30 with the extra bench, control 18 of 20,
coverage 97.9% of lines and 94.3% of branches.

Top
---

The top was placed, its tree built and routed on the lane's base views
(``make lane-views-base``), written at 2a07750 with no check on the lanes'
``core_rst_n`` pin. Its flow took 63 minutes to the routed database
(placement repair 760 s, global route 300 s, detailed route 2,283 s), with
0 router violations; the flow's report gives setup +0.57 ns. After the
tree, on placement parasitics, the shift path from ``core_rst_n`` to
``u_lane0/core_rst_n`` arrived at 2.81 ns against the top's share of
3.5 ns; the flow's repair had put a ``sg13g2_buf_4`` (``rebuffer9859``)
behind ``u_reset_ctrl/_49_``. OpenSTA warns (STA-1551) that the lanes'
``core_rst_n`` pins are not valid endpoints, and times them as internal
path endpoints against the 3.5 ns, as its reports show.

The three ECO rounds, each on sign-off's extraction of the one before:

- ``eco`` (67 minutes): 904 repair diodes taken out, 224
  ``sg13g2_dlygate4sd3_1`` and 4 ``sg13g2_buf_1`` inserted, 1,103 nets
  routed again; hold from -0.141 ns at 131 endpoints. The hold script left
  one chain head, ``u_merger/u_output_fifo/vox_data[59]$_DFF_PN0_/SCD``,
  at -0.008 ns by the estimate, with 0.458 ns of setup, under its 0.6 ns
  floor for a ``sg13g2_buf_1``.
- ``eco2`` (3 minutes): no cell changed, 2 nets routed again; the same
  chain head at -0.016 ns by the estimate.
- ``eco3``, first at e45ca89 (3 minutes): a ``sg13g2_buf_8`` beside
  ``u_merger/u_output_fifo/u_fifo/_1626_/Y`` (slew 2.426 ns against the
  limit of 2.507 ns).

The top's first sign-off on that eco3 (with ``--record``) failed two
groups, and was stopped after its groups up to lvs and mutants had
passed::

    FAIL  electrical   25 of 28 items passed, 154 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs/bounds_snapshot[20]$_DFF_PN0_/Q 603.7 fF (at most 600)
    FAIL  exceptions   2 of 3 items passed, 322 s
            fail paths: 2 of 27 exceptions match no path in any mode: set_max_delay at constraints/vsc_func.sdc:106, set_max_delay at constraints/vsc_mbist.sdc:100

The two exceptions were the reset share's bound from ``core_rst_n`` to the
lanes' pins, which only the test bypass can carry, and test_mode is 0 in
func and mbist. The first try of the capacitance buffer in eco3 (5ffe197)
named its report's fields ``limit`` and ``pin``, which overwrote the slew
limit: its listing pass marked 1,647 nets and stopped at the legalization
guard (218.7 um), before any database was written. The second (2532a59)
did not find the driver, whose name the database writes with escaped
brackets, and was stopped in its listing pass. At 6ce6c8b eco3 gave::

    [INFO FLW-0980] 1 drivers over their capacitance limit
    [INFO FLW-0981] u_regs/bounds_snapshot\[20\]$_DFF_PN0_/Q: capacitance 0.603732, over its limit
    [INFO FLW-0976] u_regs/bounds_snapshot\[20\]$_DFF_PN0_/Q: slew 1.912 ns, a sg13g2_buf_8 beside it for 5 loads, now 1.863 ns
    [INFO FLW-0976] u_merger/u_output_fifo/u_fifo/_1626_/Y: slew 2.426 ns, a sg13g2_buf_8 beside it for 1 loads, now 2.313 ns
    [INFO FLW-0924] ECO cells: 2 inserted, 0 resized, 0 removed, 0 moved without resizing
    [INFO FLW-0921] 6 nets are routed again
    [INFO FLW-0922] ECO took 4 minutes

The strict antenna check on that eco3's GDS (KLayout 1,761 s on four
threads) found no gate inside a lane over the limit, and one gate of the
top::

    gate at (1519.885, 1469.405) um in vsc: Ant.b_Metal4 ratio 200.3
    gate at (1519.885, 1467.440) um in vsc: Ant.b_Metal4 ratio 200.3

The antenna round put a diode beside it::

    [INFO FLW-0945] strict_antenna_1 beside u_merger/u_output_fifo/hold10612 on net u_merger/u_output_fifo/fifo_data\[36\]
    [INFO FLW-0922] ECO took 2 minutes

and the second round's check on the new GDS (1,784 s) gave
``ANTENNA_STRICT PASS``, so no further round ran.

The top's sign-off with ``--record`` on the final eco3 (``make top-signoff
SIGNOFF_FLAGS=--record``, 30 minutes)::

    SIGNOFF PASS vsc: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.308 ns (func and mbist, slow), hold +0.009 ns (fast,
every mode), worst slew 2.253 ns against 2.507 ns and worst capacitance
585.8 fF against 600 fF (``u_regs/bounds_snapshot[3]$_DFF_PN0_/Q``) at the
slow corner, clock slew 74.6 ps, 0 router violations, drc and lvs pass,
15,982 logic cells and 6,745 registers, cell area 715,699 um2, power
240.3 mW at the typical corner, 5,094 excepted endpoints, mutants 27 of 30,
control 20 of 20, coverage 98.5% of lines and 95.4% of branches. The reset
share at the top: +0.711 ns in shift (``core_rst_n`` to
``u_lane2/core_rst_n``), +1.517 ns in func and mbist (from
``u_reset_ctrl/lane_running[2]``). The hold of +0.009 ns is the chain head
``u_merger/u_output_fifo/vox_data[59]$_DFF_PN0_/SCD`` from ``scan_in[13]``
that the ECO's hold script left; the next endpoint has +0.024 ns.

Record
------

Both sign-off runs above were made with ``--record`` and wrote their rows
of ``runs/signoff.csv``. Against the rows of run 16: lane setup 0.500 to
0.487 ns, hold 0.145 to 0.149 ns, cell area 754,025 to 745,600 um2,
excepted endpoints 22,692 to 22,674; top setup 0.251 to 0.308 ns, hold
0.023 to 0.009 ns, cell area 717,252 to 715,699 um2, excepted endpoints
5,074 to 5,094, exceptions 21 to 25, and the figure ``max_delays_ns``
from 10 to 13.5 (the top's constraints now hold bounds of 10 ns and
3.5 ns).

Own checks
----------

On the databases and sign-off runs above, run by hand with the Makefile's
targets:

================================ ======= =========================================================
Check                            Result  Figures
================================ ======= =========================================================
``make four-state``              pass    FOUR-STATE PASS
``make crossing-check``          pass    264,881 changes checked in ``+test=resets``, 84,289 in ``+test=bist``
``make antenna-strict``          pass    no gate over the limit in either level's final GDS (KLayout 845 s lane, 1,603 s top)
``make scan-shift-final``        pass    lane: 3 chains of 1,624 to 1,625 flops; top: 18 chains, the lanes' 12 and 6 of the top's own (852 to 1,261 flops); no mismatch
``make flat-timing``             pass    setup +0.308 ns (func and mbist, slow), +1.537 ns (shift, slow); hold +0.009 ns (shift, fast)
``make utilization``             pass    lane 53.58% (band 52% to 54%); top 50.65%, channels 39.9 um
``make channel-congestion``      pass    no gcell over its tracks; worst west Metal4 0.977, Metal3 0.969
``make ir-sum``                  pass    VDD 0.869%, VSS 0.904% at 1.25 times peak
``make em-check``                pass    worst 40.8% of the limit (Metal1 ``VSS`` rail in the spine)
``make handoff``                 done    both levels' files in ``build/handoff``
================================ ======= =========================================================

The flat timing's worst shift path at the slow corner runs from
``core_rst_n`` through the top's test bypass and ``u_lane2``'s reset tree
to ``u_lane2/u_stepper/a[17]$_DFF_PN0_/RESET_B``, with 1.537 ns to spare
against the 10 ns bound. The lanes inside the flat netlist read their own
sign-off's hold within 1 ps in every mode and corner.

Not run or not checked
----------------------

- A second clean build of this commit, for review finding U2, and a single
  uninterrupted ``make signoff`` of 6ce6c8b.
- The release runs (``--release``) of either level.
