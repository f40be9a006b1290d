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
27 minutes and left 10 (10 diodes). The session ended during the fourth
round, and the stage was run again from the global route database at the
same 14 threads. It repeated the same counts (38,069 violations at the first
iteration, then 114, 19 and 10 antenna nets), and its fourth round left one
net (one diode) and the fifth none. The stage took 7,129 s in all::

    [INFO DRT-0198] Complete detail routing.
    [INFO GRT-0012] Found 114 antenna violations.
    [INFO GRT-0015] Inserted 142 diodes.
    [INFO ANT-0002] Found 19 net violations.
    [INFO GRT-0015] Inserted 27 diodes.
    [INFO ANT-0002] Found 10 net violations.
    [INFO GRT-0015] Inserted 10 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.

The second antenna repair at global route, with 30% ratio margin, found no
net over the rule after the flow's own repair, so the margin did not catch
what the detailed route later showed.

Final database
--------------

Fill, the final report and the GDS merge took under two minutes. The flow's
final report, on its own extraction, reads::

    tns max -33.98
    wns max -3.25
    max slew violation count 64
    max cap violation count 82

The worst path is the one that the global route showed. An ``a21oi_1`` in
``u_input_fifo`` drives 0.31 pF at 3.96 ns of slew and a ``nand2_2`` behind it
0.19 pF, on the way from ``u_distributor/fill[1]`` to the read pointer's Gray
register. These are the repairs that the skipped step would have made.

Sign-off
--------

``signoff run signoff/vsc.toml`` ran every layout and timing group on this
database at ``-j 8``, drc in a run of its own at ``-j 4`` (1,484 s), and
bench with goals in a third. The lanes are black boxes here, signed off at
their own level.

============ ================================================ ================================================
Group        Run 8                                            Run 9
============ ================================================ ================================================
routing      4 shorts of scan inputs to a VSS via stack       pass (0 shorts, 0 opens, 0 violations)
lvs          1 short (the same pins)                          pass (244,717 instances, 31,147 nets)
antenna      1 net at ratio 240.09                            pass
ir           VSS 0.838% (limit 0.8%)                          pass, VSS 0.683%, VDD 0.700%
drc          M2.b, M4.b, Slt.c.TM2 on six trunks              pass
slack        setup -1.538 ns, shift hold -1.193 ns,           setup -4.427 ns (23 endpoints), hold -0.094 ns
             shift recovery -1.314 ns                         at fast (13), shift hold -0.122 ns at fast (61)
clocks       slew 249.1 ps on 10 pins                         slew 359.4 ps on 14 pins
electrical   slew 280 pins, capacitance 291 pins              slew 96 pins, capacitance 107 pins
goals        pass                                             pass (400 Mvoxel/s)
============ ================================================ ================================================

Placement, macros, grid, power (240.3 mW), corners, parasitics, sdc,
constrained, exceptions, structure, crossings, equiv, rtl and gatesim pass.
Levels stays open because the lane's own verdict is SIGNOFF OPEN (mutants).
The pending rows of the groups that now pass were removed, as the command
asked::

    FAIL  drc          3 of 4 items passed, 1484 s
            fail pending/*: nothing fails under the pending row vsc:drc: remove the row

The slits, the pins clear of the via stacks and the stripe of the other rail
under each spine trunk did what they were for. Shift recovery from
``fabric_rst_n`` passes (+4.218 ns at slow), because the reset ports' input
delays now count from the ideal edge (b4cb9ae), so the 10 ns bound covers
the reset tree alone (5.32 ns).

The setup, slew and capacitance misses are those of the skipped repair. Most
of the capacitance misses are the output buffers of the register, input and
voxel ports, ``sg13g2_buf_1`` cells (300 fF) at the spine's edge that drive
about 1.4 mm of channel to the die edge (worst ``output6087/X``, 517.9 fF).
The remaining hold misses start at ``scan_in[17]``, whose first flop
``u_distributor/win_bank[4]`` sits on a leaf of the distributor's gated write
clock that arrives 0.8 ns after the mean. The same leaves give the clock
slew miss: the leaf buffer ``clkbuf_3_0_1_u_distributor/write_clk`` at
(1449.1, 1731.2) um drives seven registers between y = 703 and 2,053 um,
since the distributor's window registers sit beside the lane pins that they
drive, and the tree builder clustered them across 1.35 mm despite the 80 um
cluster diameter.

Own checks
----------

``make ir-sum``: the sum of both levels at 1.25 times the analysed power is
0.963% for VDD and 0.896% for VSS (limit 2%). ``make em-check``: the worst
strap is at 0.422 of the limit (Metal1 VDD at (1521.80, 2302.02) um, limit
0.70). ``make utilization``: the top logic region is at 49.48% (target 50%),
the lane at 51.76%. ``make channel-congestion`` fails on 12 channel gcells
over their adjusted tracks by the guides (worst 1.123, east Metal4). ``make
flat-timing`` fails with setup -4.604 ns at slow and hold -0.244 ns, the same
two places. ``make scan-shift-final`` passes at both levels.

ECO
---

``make top-parasitics`` and ``make top-eco`` repair on sign-off's extraction
of this database (``flow/common/eco.tcl``, as for the lane). Before its
changes the ECO read ``worst slack max -4.427``, as sign-off did.

First try, with the flow's 0.08 ns hold margin. Repair inserted 222 buffers
for 149 slew and 239 capacitance misses and 857 delay cells for 813 hold
endpoints, and estimated ``worst slack max 0.315``. The incremental global
route of its 2,220 nets then stopped after 26 minutes::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Second try, with a hold margin of 0.02 ns (328 delay cells), the flow's
routing layers and adjustments in the ECO session, and congestion allowed.
The global route ended, but with a total overflow of 16,210 and 1,310,083 um
of wire for its 1,206 nets, about a millimetre each, so it was stopped
before detailed routing. A session that stopped after legalization and
listed how far each new cell had moved showed the cause: 71 of 663 changed
cells had moved over 50 um, the worst 18 ``sg13g2_buf_1`` repeaters by
1,173 to 1,424 um::

    MOVE 1424.179 wire12040 76.437 1831.156 1404.48 1735.02 sg13g2_buf_1

The resizer put repeaters along the register, input and voxel ports' nets,
which cross the channels to the die's west and east edges. The channels hold
no rows, so legalization took those repeaters back into the spine.

Third try. ``flow/vsc/eco_channels.tcl`` now keeps the 244 nets of ports
beyond the channels out of the repair and sizes their 114 output buffers in
the spine from ``sg13g2_buf_1`` (300 fF) to ``sg13g2_buf_4`` (1.2 pF), and
the ECO stops when legalization moves a cell over 200 um. Its largest move
was 146.2 um (``output6130``), with 516 cells inserted and 154 resized. The
global route still reported a total overflow of 18,541, and the detailed
route started from it at 8 threads. It fell from 37,604 violations at its
first iteration to 12,266 and then only slowly (8,974, 7,920, 7,557, 7,271
at the fourth to seventh), about 5 minutes an iteration, and was stopped
after 35 minutes, since it could not have ended with its antenna rounds and
a sign-off within this session.

The global router's resources point to the cause. In the ECO session the
router reports a resource of 1,216,389 on Metal2 to Metal5, with or without
the flow's adjustments, where the flow's global route had 1,953,714, and it
reports demand only for the nets that it reroutes. That fits a router that
takes every routed wire as a blockage when its session starts. The ECO
destroys the wires of its changed nets after the session has started, so
their tracks would stay blocked while the same nets are routed again.
Starting the session after the wires were destroyed raised the resource to
1,290,692, but the router then rerouted none of the nets: neither a
reconnection of a pin nor a move and return of a cell marked a net for it
while its pins stayed in the same gcells.

Fourth try. ``make top-eco`` now runs the repair twice. The first pass
(``ECO_PREVIEW``) only lists the nets that it changes, and the second pass
destroys the wires of those that exist before the router's session starts.
The repair is deterministic, and both passes made the same changes (516
inserted, 154 resized, 1,363 nets). Of these, 847 existing nets lost their
wires first, and the global route of 1,248 nets took 291 s with a total
overflow of 2,675 instead of 18,541::

    [INFO FLW-0928] 847 nets of the listing pass lose their wires before the global route starts
    Metal2          176629         25290           14.32%             1 /  3 / 1052

At 14 threads the detailed route went from 28,376 violations at its first
iteration to 4,198 and then 1,190, 835, 738 and on down.

Fifth try. Two changes went in after the fourth try's detailed route had
been stopped. ``flow/common/clock_leaves.tcl`` splits each clock leaf whose
registers span more than 1 mm (half the perimeter of their box), and
``ECO_REROUTE=1`` destroys every signal wire and guide after the repair and
hands the repaired placement to the flow's own route stage, global route
included (``make top-eco``). The global route of that placement first ended
with a total overflow of 14 after 30 extra iterations at Metal2 0.25; with
Metal2 at 0.2 and 60 iterations (``flow/common/fastroute.tcl``,
``GLOBAL_ROUTE_ARGS``) it had no overflow after 96 s, with 5,483,973 um of
wire.

The ECO's own log gave, before its changes on sign-off's extraction, setup
-4.427 ns, hold -0.189 ns, 23 setup and 227 hold endpoints failing. The
clock leaf split divided two leaves of the distributor's gated write clock
(``clknet_3_0_1`` and ``clknet_3_2_1``, two buffers added), but
``u_distributor/win_bank[4]`` (y = 703 um) stayed on one leaf with the
window address registers near y = 1,400 um, since that group spans about
800 um. The repair fixed 70 slew, 17 fanout and 187 capacitance misses (37
cells resized, 188 buffers in 225 nets), setup at 11 endpoints and hold at
304 endpoints with 328 delay cells; it left 5 hold endpoints (RSZ-0064),
the worst ``u_reset_ctrl/u_fabric_own_sync/stage1/SCD`` at -0.101 ns. Its
estimate afterwards was setup +0.315 ns and hold -0.101 ns with 5 endpoints
failing, 518 cells inserted (328 ``dlygate4sd3_1``, 186 ``buf_1``, 2
``buf_2``, 2 ``buf_16``) and 154 resized, the largest legalization move
146.2 um. The detailed route went from 40,451 violations at its first
iteration to 0, the antenna repair then found 55 violations and inserted 69
diodes, the detailed route ended again at 0, and the GDS merged.

That database was not signed off: the machine that ran it was replaced
before its sign-off, and the database and logs went with it. The figures
above were read off its logs before then; no tool lines of it are kept.

Not done
--------

The ECO's routed database was lost before its sign-off, so run 9 is the
top's last signed-off database. ``flow/common/hold_pins.tcl`` puts a delay
cell at each hold endpoint that the repair leaves (``make top-eco2``, a
second, incremental round); on run 9's database a listing pass fixed 4 of
the 5 endpoints in its estimate (-0.101 to -0.016 ns), but that round has
not been routed. ``u_distributor/win_bank[4]`` needs a leaf span below
800 um to leave the window address registers' leaf.
