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

Sign-off, as far as it had run
------------------------------

The whole sign-off of this build was started with ``--record``
(``signoff run signoff/vsc_lane.toml -D work=build/vsc_lane_c``). When this
record was written its drc and mutants checks were still running, and its
slack and electrical verdicts had not been printed. Every other group had
passed, among them structure (with the window-base bits allowed), crossings
(with the reset entry), equiv, lvs, routing, antenna, grid, gatesim (22 of 22),
power and ir. The rtl check's only failure was the pending row written for
the first build, which nothing under it fails any more: the packed arrays
paired every register.

Its timing reports (``timing/MODE/CORNER`` under the run's folder) read, for
``core_clk``:

============== ============= ============
Corner         Setup (ns)    Hold (ns)
============== ============= ============
slow           -0.791        +0.314
typical        +3.637        +0.171
fast           +4.926        +0.068
============== ============= ============

in func and mbist alike, with five failing setup paths listed at the slow
corner, all from the walker's ``plane_hot`` flags into the multiplier's
middle rows (``g_level[2].rows_in``). Hold is met at every corner, where the
first build missed 60 SRAM address pins. The slew, capacitance and fanout
reports still list one slew miss (3.25 ns on a walker net), three SRAM
read-data outputs at 66 to 68 fF and six nets over the fanout of 8.

The remaining setup miss needs the walker's operands registered a step
earlier, which changes its issue schedule; the electrical misses are for an
ECO stage on the routed lane.
