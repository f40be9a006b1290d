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

The whole sign-off of this build was started with ``--record`` into
``build/signoff/vsc_lane_c``; its results are in ``signoff/pending`` and the
README as far as it had got when this record was written.
