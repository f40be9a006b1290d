Top run 9
=========

Run 9 rebuilt the top from synthesis with the inputs that the first top
sign-off called for (``top_signoff.rst``), on the lane's base views, at 14
threads. Each try below restarted from the stage that its change touched.

Inputs
------

- ``flow/vsc/parasitics.tcl`` replaces the platform's wire and via values.
  Sign-off extracts Via1 to Via4 at 20 ohm a cut (the platform sets 2), and
  run 8's extraction gave 0.1935 fF/um of signal wire where the platform's
  layer values give 0.166 for the same lengths, so layer capacitance is
  scaled by 1.17.
- Capacitance and slew margins of 20%, a setup margin of 0.3 ns and a hold
  margin first of 0.15 ns, as in the lane.
- The flow's constraints keep the hold checks between the two clocks
  (sign-off's functional mode still cuts them), because the shift mode times
  both clocks in phase and run 8 missed hold there by 1.193 ns on 392
  endpoints.
- Trunks as two 17.5 um stripes with a 5 um slit and whole 14 um taps
  (Slt.c.TM2), a TopMetal1 stripe of the other rail under each spine trunk,
  pins kept off the supply via stacks at the edges, leaf clusters of the tree
  within 80 um, and a second antenna repair at global route with 30% ratio
  margin.

On the placed database the floorplan check passed every item (18 chains,
26,194 flops, both grids connected), and none of the 800 pin shapes lay
within 0.2 um of a supply shape at the die edge.

Tries
-----

Hold across the crossings. With the crossings' hold kept, the tree stage
found 3,854 endpoints under the 0.15 ns margin, the worst a configuration
register fed from the fabric domain::

    [INFO RSZ-0046] Found 3854 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.910 | -278.919 | u_regs/cfg_ke[18]$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 3962 hold buffers.

The 3,962 delay cells sat mostly between x = 1,400 and 1,600 um, and the
global route overflowed (3,179: Metal2 1,391, Metal3 868, Metal4 854,
Metal5 66), with 6,300,410 um of wire against run 8's 5,359,500.

The core tree is balanced against the lanes' insertion delay, so its
registers are clocked later than the fabric tree's. ``flow/vsc/balance_clocks.tcl``
now delays the fabric root after the tree until the mean register clock
arrivals agree::

    [INFO FLW-0930] mean register clock arrival: core_clk 4.458 ns, fabric_clk 3.548 ns
    [INFO FLW-0931] 7 sg13g2_buf_4 at the fabric_clk root, mean arrival now 4.467 ns against 4.458

That took the total hold miss from -278.9 to -25.9 ns, but 3,882 endpoints
still lay under 0.15 ns, mostly lane inputs, and the repair placed 3,566
delay cells. At a margin of 0.08 ns it found 1,897 and placed 1,826 (run 8
at 0.05 ns placed 683). The stripes under the spine trunks were also given a
via stack on every fourth rail only, since a stack on every rail took 2% of
the spine's Metal2 and Metal4 resources.

Spine overflow. That try's global route was one track over on 58 gcells
(Metal2 27, Metal4 31), all in the spine between y = 1,778 and 1,900 um,
where the channels enter it. With Metal2 keeping 75% of its tracks instead
of 70% the global route ended with no overflow in 260 s::

    Metal2          367570        186331           50.69%             0 /  0 /  0
    Metal4          469165        224945           47.95%             0 /  0 /  0
    Total          1953714        655453           33.55%             0 /  0 /  0

Repair at global route. In three tries, the flow's incremental reroute after
its timing repair at global route (66 cells changed) ran single-threaded for
7, 15 and over 30 minutes without an end, and each was stopped. A slew and
capacitance repair in the post hook instead stopped at once::

    [ERROR EST-0104] inconsistent parasitics state

The run therefore goes to detailed routing without repair after global
route. On the global route's parasitics, without that repair, a session
read -3.335 ns of setup (``u_input_fifo/u_fifo/read_gray[0]``, behind an
``a21oi_1`` driving 350 fF at 4.5 ns of slew) and -0.443 ns on the fabric
reset's 10 ns bound, whose input delay now counts from the delayed fabric
tree (``tns max -59.33``). These are left to the ECO on sign-off's
extraction.

Detailed route
--------------

The detailed route started from 38,069 violations at its first iteration and
reached none at iteration 18, in 38 minutes 55 seconds at 14 threads
(run 8: 98 minutes at 8 threads). The router's antenna check then found
114 nets over the rule, which took 142 diodes and a second route of
23 minutes, after which 19 nets were left (27 diodes). The third round took
27 minutes and left 10 (10 diodes), and a fourth round began::

    [INFO DRT-0198] Complete detail routing.
    [INFO GRT-0012] Found 114 antenna violations.
    [INFO GRT-0015] Inserted 142 diodes.
    [INFO ANT-0002] Found 19 net violations.
    [INFO GRT-0015] Inserted 27 diodes.
    [INFO ANT-0002] Found 10 net violations.
    [INFO GRT-0015] Inserted 10 diodes.

The second antenna repair at global route, with 30% ratio margin, found no
net over the rule after the flow's own repair, so the margin did not catch
what the detailed route later showed.

Not done
--------

The fourth antenna round was still routing (466 violations at its third
iteration) when this record was written, so run 9 has no final database, no
GDS and no sign-off result yet. The global route database
(``5_1_grt.odb``) is the point to restart from.

Once routed, the slew, capacitance and setup misses that the skipped repair
leaves go to the ECO on sign-off's extraction (``make top-parasitics`` and
``make top-eco``). The fabric reset's bound needs a second look: its
10 ns ``set_max_delay`` counts from the input delay, which refers to a fabric
register's clock arrival, so delaying the fabric tree by 0.9 ns took the same
amount from the reset tree's budget.
