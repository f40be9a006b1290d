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

Rebuild on the lane's own views
-------------------------------

The machine was replaced before run 7 finished, so the top was built again
from commit 93b2bde with ``make top CORES=8``. From this commit the top reads
the LEF and Liberty of the lane's own build (``base``) and streams the ECO's
GDS, so it started once the lane's views were written and ran beside the lane
ECO. The ECO's LEF is identical to the base LEF. Of the 805 timing tables in
each Liberty view, 16 differ by more than 20 ps at the slow corner, the
largest the input constraints of ``win_data[3]``, ``win_data[7]`` and
``ctl_win_base[0]``, where the ECO's changes moved the setup and hold
requirement by 0.59 ns (hold 1.04 to 0.45 ns at the slow corner). Sign-off
times the top on the ECO's views.

Synthesis to the clock tree took 17 minutes, and the tree step again
inserted 683 hold buffers. Global routing took 529 s and converged with no
overflow at its ninth extra iteration. Its repair ended with setup met and
one hold endpoint short of the margin::

    final |       1 |       3 |        1 |      0 |     0 |    +0.0% |    0.025 |        0.0 |        0.0 |      0 | u_regs/reg_rdata\[22\]$_DFF_PN0_/RESET_B
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The antenna repair that follows inserted 482 diodes in four rounds, and the
stage's own report then read ``worst slack max -0.66`` and 28 hold
violations. The worst path is the reset bound from ``fabric_rst_n``
(``set_max_delay 10.0`` from the reset ports) through
``u_reset_ctrl/u_fabric_own_sync`` into the reset pins of ``u_regs``, over
a chain of ``sg13g2_buf_1`` fan-out buffers with slews of 1.15 to 1.67 ns,
launched at the fabric tree's mean arrival of 3.41 ns.

Detailed routing reached no violation at its sixteenth iteration, about
1 h 40 min after it started, through the same counts as run 7::

    [INFO DRT-0199]   Number of violations = 31397.
    [INFO DRT-0199]   Number of violations = 237.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0195] Start 16th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

At the fifth iteration the shorts lay at the bus pins on the south edge
(``bsum_in_data`` on Metal2 and Metal4 at every track), and in Metal2 at
mid-height of the spine. Iterations 13 to 15 ran as single workers of about
11 minutes each with 55 violations left. The flow's antenna check after the
route then found 107 violations, inserted 128 diodes and routed again, and
later rounds found 16 and 4. In the guide-tile iterations of these rounds one
worker ran alone for 20 to 40 minutes, in ``FlexGridGraph::search`` with its
memory rising from 2.8 to 8.9 GB, and then went on.

As insurance against a stall, a copy of the global-route database was routed
beside it with ``SKIP_ANTENNA_REPAIR_POST_DRT=1``. It followed the same counts
and was stopped when the main run finished.

The antenna rounds went 107, 16, 4, 1 and 1 violations (152 diodes), each
ending with no routing violation, and the route stage took 14,262 s in all.
The flow's last round leaves one net over the rule::

    Net: net6014
      Pin:   u_passthrough/bsum_out_data\[49\]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
          Cumulative area ratio:  240.09
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

Fill, the final report and the GDS merge with the lane ECO's GDS followed, and
the whole ``make top`` took 15,742 s. The final report, on the flow's own
extraction, reads::

    tns max -36.42
    worst slack max -0.66
    setup violation count 116
    hold violation count 12
    max slew violation count 139
    max cap violation count 196
    max fanout violation count 9

So the top has a routed database and GDS, but its timing and electrical
repair at global route did not hold through the antenna diodes and the
detailed route.
