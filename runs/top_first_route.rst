First top route: the spine overflows
====================================

The top at commit 0e80ba8 (die 3,161.76 x 3,653.58 um, spine 380.64 um with
its 80.16 um bus band) was taken through the clock tree with the views of the
first routed lane, and its global route did not converge.

Clock tree
----------

After the tree and the repair of ``flow/common/post_cts.tcl``::

    final |  1 |  27 |  3 | ... | -0.841 | -0.9 | -1.8 | 4 | u_lane0/core_rst_n
    [INFO RSZ-0032] Inserted 1258 hold buffers.

The four failing endpoints are the lanes' reset pins. The tree and the
repair took the top's standard cells from 601,035 um2 at placement to
734,429 um2, which is 54.8% and then 66.9% of the spine less the band
(``scripts/utilization.tcl``), against the 50% target.

Global route
------------

With the flat adjustment of 0.3, and then with the band given back all its
tracks (``flow/vsc/global_route.tcl``), the router went into its extra
iterations. The congestion reports of iterations 5, 10 and 15 each list the
maximum of 20,000 overflowing cells, most of them inside the lanes'
obstructions, where the router had pushed the ``cfg_``, ``reg_``, ``in_``,
``bist_`` and scan nets out of the spine:

================ ================== ============================
Iteration        overflow (tracks)  of it in zero-capacity cells
================ ================== ============================
5                39,888             33,336
10               27,097             20,296
15               37,395             33,755
================ ================== ============================

A second run with the spine's vertical layers at 0.1 read 37,356 and 29,972
at iterations 5 and 10. Neither was converging, and both were stopped at
iteration 18 and 13.

Cause and fix
-------------

The spine carries every vertical wire of the top, and at 66.9% utilization
its cells also take much of Metal2. The written track count (579 nets beside
the band in each half, ``doc/specification.rst``, Spine width) leaves out the
top's own logic, which the first pass shows is not small. This is the
failure that review finding R12 warned of. The spine is widened to the
width that the 50% target calls for at the measured cell area (RTL freeze,
``doc/specification.rst``). The first redraw, at 495.36 um, stopped in
detailed placement::

    [WARNING DPL-0006] Site aligned check failed (1030).
    [ERROR DPL-0033] detailed placement checks failed.

because the band, centred in the spine, then had its edges half a site off
the grid, and with them the fixed flops of the bus stages. The spine is
495.84 um, so that each logic strip is 433 whole sites, and the die 3,276.96
um wide. The lanes keep the outline of the first pass. The taps move with the
trunks.

The widened top
---------------

At 495.84 um the top's cells took 595,334 um2 at placement and 705,259 um2
after the tree and repair (39.2% and 46.5% of the spine less the band), and
the repair after the tree met setup (+0.052 ns) with 497 hold buffers, where
the narrow spine had needed 1,258. Its global route still did not converge:

================ ================== ============================
Iteration        overflow (tracks)  of it in zero-capacity cells
================ ================== ============================
5                38,061             17,786
10               31,936             19,247
15               37,481             16,766
================ ================== ============================

The run was stopped at its sixteenth extra iteration. Outside the lanes the
overflow of iteration 15 lies almost all between 1,200 and 2,400 um of
height (17,612 of 20,715 tracks), around the channel at mid-height, where the
top's logic sits and where every vertical wire between the distributor,
merger and FIFOs and the four lanes' port groups passes. A wider spine alone
does not cure it. What remains to be tried, at the next pass, is to spread
the top's logic along the spine (the port groups lie at one and three
quarters of the height), to move the lanes' pins of the ``cfg_`` bundle
nearer mid-height, and to count the top's own nets into the written track
count. The top therefore has no detailed route, GDS or sign-off run yet.
