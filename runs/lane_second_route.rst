Second lane build: frozen RTL with sign-off margins
===================================================

The lane at commit a840199 (the frozen RTL) was built again to GDS, in
``build/vsc_lane_c`` beside the first build, after the first whole sign-off
(``lane_first_route.rst``). Three things changed: the walker multiplier's
register sits after two carry-save levels, the interpolator's stage registers
are packed arrays, and the flow repairs with 0.5 ns of setup margin, 0.15 ns
of hold margin and 20% inside the slew and capacitance limits, to cover the
1.12 and 0.88 capacitance factors of sign-off's extraction.

============================ ============ =====================================
Stage                        Wall time    Result
============================ ============ =====================================
synthesis                    1 min 03 s   34,616 logic cells, 4,916 flops
placement repair             5 min 33 s   three chains of at most 1,621 flops
clock tree and repair        2 min 52 s   1,507 hold buffers, setup +0.140 ns
global route and repair      10 min 04 s  no overflow on any layer
detailed route               89 min 04 s  0 violations, after two antenna rounds
final report and GDS         5 min 21 s
============================ ============ =====================================

The machine was shared with the top's runs and the first lane's sign-off for
most of this build (load up to 22 on 15 cores), so the wall times are longer
than the first build's; the main detailed-route pass took 3,536 s.

The flow's final report read::

    worst slack max -0.14
    tns max -0.45
    u_row_walker/_13016_/A                  2.51    2.92   -0.41 (VIOLATED)
    fanout4609/X                              8     13     -5 (VIOLATED)

against -0.46 ns and -5.69 ns in the first build. The routed lane holds
735,805 um2 of standard cells, 51.52% of the core less the SRAMs, 3.6% more
than the first build: most of it is the extra hold buffers. This is the area
from which the RTL freeze derives the lane outline.

Sign-off
--------

The whole sign-off of this build (``signoff run signoff/vsc_lane.toml -D
work=build/vsc_lane_c --record``, 120 min, drc alone 6,370 s) ended::

    SIGNOFF FAIL vsc_lane (not signed off): 24 passed; failed: rtl, record;
      open: mutants, slack, electrical

Both failures were pending rows written for the first build, under which
nothing failed any more (the rtl check paired every register once the
interpolator's arrays were packed, and the run wrote the record), and both
rows are removed. Structure (with the window-base bits allowed), crossings
(with the reset entry), equiv, lvs, drc, routing, antenna, grid, gatesim (22
of 22), power (49.1 mW over the peak window) and ir passed. The open items:

========================= ==========================================================
Check                     Figure
========================= ==========================================================
slack                     setup -0.791 ns at slow in func and mbist, 69 endpoints,
                          22.83 ns in all; hold met at every corner (+0.067 ns fast)
electrical                2 slew misses (3.25 ns against 2.51), 3 SRAM read-data
                          outputs at 66 to 68 fF against 64 fF
mutants                   24 of 30 caught (80%), control 17 of 20
========================= ==========================================================

Every failing setup path runs from the walker's ``plane_hot`` flags into the
multiplier's middle rows (``g_level[2].rows_in``). The remaining cut needs the
walker's operands registered a step earlier, which changes its issue
schedule; the electrical misses are for an ECO stage on the routed lane.

The run wrote its 65 figures to ``runs/signoff.csv`` (``--record``), which
later runs are held to within 2%.
