Top route
=========

The top in its 495.84 um spine (``runs/top_first_route.rst``) had overflowed
in global routing with 37,481 tracks at its fifteenth extra iteration. This
record covers the runs that took it to a detailed route, on the frozen RTL
with the BIST result fix (862af05) and the views of the lane's second build.

Cause of the overflow
---------------------

The congestion report of that run put 19,249 of its overflow in vertical
edges inside the spine, spread over its whole width between 1,200 and
2,400 um of height, and the largest single source was the bus itself
(``bsum_in_data``, 11,351 entries). The band had been meant to give the bus
all its tracks, and the logic strips 90% of theirs, by region adjustments in
``flow/vsc/global_route.tcl``. The router's region adjustment only takes
tracks away from what the layer adjustment left, so the spine kept
0.7 x 0.9 of its vertical tracks and the band 0.7 (233 for the 257 nets of
the bus). On tiles cut by a region's edge it also wraps the capacity round::

    [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65518

A first experiment on the clock-tree database with the layers at 0.05 and the
strips reduced by region showed the wrap on Metal3 (33,066,505 derated
resources against 641,412) and was stopped.

Fix
---

``flow/vsc/fastroute.tcl`` now sets layer adjustments only: 0.3 on Metal2,
0.15 on Metal3 and 0.05 on Metal4 and Metal5. On the same clock-tree database
the global route then converged at its eleventh extra iteration::

    Metal2          340583        173843           51.04%             0 /  0 /  0
    Metal4          471706        238515           50.56%             0 /  0 /  0
    Total          1821529        644770           35.40%             0 /  0 /  0

Full runs
---------

The flow was then run from synthesis with the lane views of the second build.
Three problems followed, each fixed before the next run.

The antenna repair's reroute stopped on a clock net::

    [ERROR GRT-0183] Net clknet_1_0_1_u_input_fifo\/u_fifo\/g_entry\[2\].entry_clk: heap underflow during 3D maze routing.

The net carried the tree's non-default rule. ``flow/vsc/global_route.tcl``
now clears those rules before routing, and the global route finished with no
overflow at its ninth extra iteration, setup +0.014 ns after its repair and
one hold endpoint at -0.029 ns (a scan input of the input FIFO, fast corner).

The detailed route then stalled. After ten iterations 658 violations were
left, all but a few at the drawn pins of the channels (``in_``, ``reg_``,
``vox_`` on Metal3 and Metal5 at 0.42 um) and of the bus (Metal2 and Metal4 at
0.48 um). ``flow/vsc/pins.tcl`` drew them 0.3 um wide, which leaves 0.12 um
between neighbours against the minimum spacing of 0.21 um. The pins are now
0.2 um wide. In this run the pins of the global-route database were narrowed
about their centres by the same rule, and detailed routing was started again
from it, so its placement and global route were made with the wider pins. A
rebuild places with the narrow pins from the start.
