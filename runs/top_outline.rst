Outline at RTL freeze
=====================

These runs built both levels at the outline that the specification fixed at
RTL freeze: a lane of 1,390.56 x 1,780.38 um and a top of 3,253.92 x
3,600.66 um with a 472.80 um spine. Until then every build had used a lane
1,806.84 um high and a 495.84 um spine. The top's tries ran through global
route on the frozen outline's lane views, at 4 to 8 threads, two side by
side.

Lane
----

The lane's sign-off at the old outline had missed setup by 0.791 ns, on five
endpoints of the walker's multiplier, all from ``u_row_walker/plane_hot[20]``::

    5   106.0693    0.7036    0.7149    3.9780 ^ u_row_walker/_12858_/Y (sg13g2_nor2_2)
    1   166.5104    3.2475    2.6093    8.2429 ^ u_row_walker/_13004_/Y (sg13g2_a221oi_1)
                                      -0.7910   slack (VIOLATED)

A NOR of two step flags drove 44 operand bits through three levels of fanout
buffers before the and-or select. The step flags that share an operand
source are now merged a cycle ahead into one register each, so every select
comes straight from a register and the schedule does not change. The lane
bench passed on the change.

At the frozen outline the lane's flow took 25 minutes to GDS and ended with a
worst slack of +0.26 ns by its own report and 53.21% utilization. Its first
sign-off after the ECO passed 27 groups, drc among them (2,361 s), with setup
at +0.485 ns and hold at +0.129 ns. The die-area goal passed. One pin failed
electrical::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout8435/X 312 fF (at most 300)

The ECO's electrical repair had put that ``sg13g2_buf_1`` between
``wire4348`` and the SRAM output buffers of the four banks, on its own
estimate of the new net. The ECO now keeps ``sg13g2_buf_1`` out of the cells
it may add or size to (``ECO_DONT_USE``), since any net it creates is judged
on an estimate. The ECO's second sign-off passed electrical.

Top
---

Where the area went
~~~~~~~~~~~~~~~~~~~

The first top build at the outline (try A) placed at 42.78% of the spine less
the band and reached 52.21% (737,628 um2) after the tree, against a band of
49% to 51%. A count of the tree database by master and instance name gave
the causes:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Cells after the tree, try A
     - Count
     - Area (um2)
   * - ``sg13g2_tiehi``, one for each reset pin of a flop without reset
     - 5,415
     - 39,300
   * - clock tree buffers, all ``sg13g2_buf_16``
     - 2,230
     - 101,150
   * - hold delay cells
     - 1,799
     - 29,377
   * - flops
     - about 6,700
     - 431,880

The flow's tie repair gives every tied pin a cell of its own. After global
placement ``flow/common/ties.tcl`` now groups the tied pins of each rail in
40 um bins, up to the cells' fanout limit of 8, and keeps one tie cell per
group at its centre: 1,507 of the 5,415 remain, 28,400 um2 less. With that
change alone (try B) the top stood at 50.13% after the tree.

Of run 10's 1,129 hold delay cells, 824 sat on scan inputs, and 811 of those
joined flops on different clock branches, where the hold check carries the
on-chip variation of both branches. Chains regrouped by clock net cut the
hold delay cells after the tree to 1,029 (whole chains, try C), 889 (windows
of 64 neighbours, try E1) and 1,058 (windows of 16, try F2), but the longer
hops between the groups raised the wire length (5,301,302 um against
5,178,945 um at global route for F2 against F) and, in whole chains, the
congestion. After the repair at global route F2 had as many delay cells as F
(1,714 against 1,742), so the chains keep the stitcher's order.

The lane's views give the top's tree the lanes' longest clock path, so the
tree is balanced to it and the core registers are clocked at about 4.7 ns at
the slow corner. A tree balanced to the midpoint of the lanes' shortest and
longest paths would have saved about 2,300 um2 (a trial of the tree alone on
run 10's placement), and was not pursued.

Routability in the 472.80 um spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Try A's global route ended over capacity after 60 iterations, on Metal2 and
Metal4 only, at y = 1,650 to 1,750 um across the spine, just south of the
channels::

    Metal2          379642        203203           53.52%             0 /  1 / 13
    Metal4          445946        210258           47.15%             0 /  1 / 14
    Total          1873670        675318           36.04%             0 /  2 / 27

Try B, with the shared ties, reached no overflow, but only after all 60
iterations (724 s). The flow's antenna repair then reran the global route of
the nets that its diodes touched, and that reroute had not ended after 37
minutes; a stack sample showed it in ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::repairAntennas``. The try was stopped.

Run 10's guides put 1,489 of 1,571 vertical tracks to use at the cut through
mid-height (y = 1,785.6 um) of its wider spine. Every top module straddled
mid-height there, and the ``cfg_`` bundle and the bus already take about half
of the tracks at every cut, since one register drives each ``cfg_`` bit to
all four lanes. ``flow/vsc/regions.tcl`` now fences every movable cell of
``u_regs``, ``u_input_fifo``, ``u_distributor`` and ``u_bist_sequencer``
north of the channels' south edge during global placement, and removes the
fence before legalization, so the merger takes the south half. On run 10's
own inputs this took the worst cut from 94.8% to 80.3% of its tracks and left
no cut over 90%.

Three other changes were tried on the way and dropped:

- The channel port buffers placed on their pins' rows at the spine's edge,
  sized to ``sg13g2_buf_4`` (try C). All 244 buffers then stood where the
  channels enter the spine, and that try's global route still had 297
  gcells over after 20 iterations.
- Chains regrouped by clock net (tries C, D, E1): 1,275 to 2,189 gcells over
  after 5 iterations, against 282 for try B.
- Metal2 at an adjustment of 0.1 instead of 0.2 with the regrouped chains
  (try E2): 211 gcells over after 15 iterations.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Try
     - Change from the one before
     - After the tree
     - Overflow iterations
     - Global route
   * - A
     - repair after global route, leaves split
     - 52.21%
     - 60
     - 27 over
   * - B
     - shared ties
     - 50.13%
     - 60
     - 0, antenna reroute did not end
   * - C
     - chains by clock net, port buffers at the spine edge, repair after
       the tree
     - not read
     - over 20
     - stopped
   * - E1
     - chains by clock net in windows of 64, no port buffer placement
     - 49.25%
     - over 15
     - stopped
   * - F
     - B with the fence, repair after the tree, leaves split
     - 48.90%
     - 2
     - 0, 50.41% after repair
   * - F2
     - F with chains by clock net in windows of 16
     - 48.69%
     - 2
     - 0, 50.38% after repair

Channels
~~~~~~~~

The router's own map of try F has no gcell over, but the guide check
(``make channel-congestion``) finds 4 gcells of the west channel over their
adjusted tracks::

    west         141 Metal3     1158   1.111   0.753     1     17    15.30   (1382.4, 1814.4)        1.000           0
    west         141 Metal4     1158   1.128   0.009     1     15    13.30      (0.0, 1785.6)        0.929           0
    west         141 Metal5     1158   1.053   0.772     2     17    16.15   (1368.0, 1800.0)        1.000           0

One is the die-edge column, where the router reaches the pins on Metal3 and
Metal5 through Metal4, and three are at the channel's mouth into the spine.
Try G routed try F's tree database again with the channels' horizontal
layers given more tracks for the whole die (Metal3 at 0.05 instead of 0.15,
Metal5 at 0 instead of 0.05). The router used them: the mouth's Metal3 gcell
rose to 19 nets on 17.10 tracks, and the die-edge Metal4 column had 3 gcells
over instead of 1. The layer values stay as they were.

Repair after global route
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 10 skipped the flow's repair after global route, because its incremental
reroute had not ended in three tries of run 9. ``flow/vsc/route_repair.tcl``
repairs on the global route's parasitics and then routes the whole top again,
which took 101 s in try F. The repair first stopped on an inconsistent
parasitics state, which placement parasitics estimated ahead of the global
route's cleared::

    [ERROR EST-0104] inconsistent parasitics state

In try F the repair found the worst slack at -0.01 ns (setup) and -0.32 ns
(hold), inserted 30 buffers and 527 delay cells, and after the second route
read +0.05 ns and -0.14 ns on the new estimate. One net of the output FIFO
was left at 3.26 ns of slew against 2.51, loaded by delay cells after the
electrical repair, which now runs again after the timing repair.

Three misses of run 10 were traced to their cause (on run 10's databases):

- The enable of ``u_merger/u_output_fifo/u_fifo/g_entry[0]``'s clock gate
  had 4.88 ns of slew. Its driver sat 5.8 um from the gate at placement; the
  tree builder then moved the gate 590 um, and moved 81 of the 83 clock
  gates by up to 1,000 um. No electrical repair ran after the tree. It now
  runs in ``flow/common/post_cts.tcl``.
- The channel port buffers were placed beside their pins, where there are no
  rows, and legalization moved 197 of 222 of them over 500 um into the spine.
  Output buffers of ``sg13g2_buf_1`` then drove up to 2,011 um (571.8 fF). The
  repair after global route now sees these nets.
- The leaves of ``u_distributor``'s gated write clock spanned up to
  1,786 um. ``flow/common/clock_leaves.tcl`` now runs after the tree, moves
  the leaf buffer that it keeps to the centre of its group, and splits every
  leaf over 1,000 um.

Review of the change, and try H
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before try F was built to GDS, the change was read against the requirements
by a reviewer who had no part in it, who reran it through global route with
and without the fence (``doc/design_review.rst``, T1 to T6). On the same
inputs the unfenced top failed its global route after 60 iterations (173
gcells over, all at y = 1,600 to 1,900 um), and the fenced one had no
overflow after two. The lane ports keep at least 5.0 ns of setup at slow.
Try F's database had three faults that matter for sign-off: a leaf of the
write clock spanning 967 um under the 1,000 um split (270 ps of clock slew),
four registers hung on trunk nets up to 1.5 mm from their buffer, and hold
at -0.17 ns on 87 endpoints after the second route, which nothing repaired.

Try H split leaves over 600 um, repaired the clock nets over 300 um after the
split (``repair_clock_nets``), repaired hold once more on the second route
with an incremental reroute, kept the lane pins' tie cells apart and skipped
the flow's own antenna repair at global route. The clock-net repair buffered
83 nets, and the delay cells after the tree rose from 1,215 to 2,048::

    [INFO RSZ-0048] Inserted 134 buffers in 83 nets.
    [INFO RSZ-0032] Inserted 2048 hold buffers.

Setup stayed at -0.28 ns after the repair at global route, on the scan paths
from the top's chains into ``u_lane0/scan_in``, since the buffered clock
nets clock the top's registers later. The clock-net repair was dropped, and
try I has the rest.

Try I split three leaves (the write clock's two and one behind a core delay
buffer) and placed 1,515 delay cells after the tree. Its first route read
-0.15 ns setup and -0.21 ns hold; the repair then placed only 6 delay cells,
and the second hold repair 134, ending at -0.09 ns::

    [INFO RSZ-0046] Found 141 endpoints with hold violations.
        final |       0 |     134 |            0 |    +0.0% |  -0.093 |  -0.244 | u_merger/g_lane[1].u_lane/g_entry[0].stored[23]$_DFF_P_/SCD
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup stayed at -0.15 ns on the scan paths into ``u_lane0/scan_in``, two
lane-boundary diodes were left over the slew limit (2.61 ns against 2.51),
and the top reached 51.13% of the spine less the band, over the band. Try F
is better on area and setup. Try J then added only the 600 um split to try
F's settings: three leaves were split, among them the write clock's leaf of
968 um, and the top stood at 50.42% with +0.04 ns setup and -0.12 ns hold
after the repair at global route, against try F's 50.41%, +0.05 ns and
-0.14 ns. The build keeps try F's settings with that split; the review's
other findings stay open (``doc/design_review.rst``). Try I ran at 4 threads, J at 8 and
F at 7, so their placements differ beyond the changes.

Try K reran try J's global route stage with a second hold repair after the
second route. It reproduced try J exactly (311 delay cells, +0.04 ns and
-0.12 ns), then placed 94 more without moving the worst endpoint::

    [INFO RSZ-0046] Found 89 endpoints with hold violations.
        final |       0 |      94 |            0 |    +0.0% |  -0.119 |  -0.250 | u_merger/g_lane[3].u_lane/g_entry[7].stored[17]$_DFF_P_/SCD
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

That endpoint is the head of a top chain, fed straight from the
``scan_in[15]`` port buffer. The flow times the scan ports with the
functional period on both clocks, so that shift paths get hold repair, and
the 10 ns setup from the port left no room for a delay cell. The flow's
constraints now keep only the hold of ``scan_in[17:12]``, whose setup
sign-off times in shift at 50 ns; the lanes' chain inputs and the timing
views keep both. Try K2 reran try J's tree and global route with that
change: hold after the repair at global route went from -0.12 ns to
-0.01 ns, with setup at -0.00 ns and 50.35%, and the second hold repair was
dropped. One net of the output FIFO read mux (``u_fifo/_1140_`` to
``vox_addr[15]``) was still at 3.06 ns of slew against 2.51 after both
electrical repairs, as in try F.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 14 16

   * - Try
     - Global route after the repair
     - Setup (ns)
     - Hold (ns)
     - Delay cells
     - Utilization
   * - F
     - no overflow after 2 iterations
     - +0.05
     - -0.14
     - 1,215 + 527
     - 50.41%
   * - H
     - no overflow
     - -0.28
     - -0.10
     - 2,048 + 460 + 90
     - not read
   * - I
     - no overflow
     - -0.15
     - -0.09
     - 1,515 + 6 + 134
     - 51.13%
   * - J
     - no overflow
     - +0.04
     - -0.12
     - 1,214 + 311
     - 50.42%
   * - K2
     - no overflow
     - -0.00
     - -0.01
     - 1,217 + 452
     - 50.35%

Detailed route of try F
~~~~~~~~~~~~~~~~~~~~~~~

Try F's database went on to detailed routing at 12 threads (``make top``).
Its first iterations went from 28,309 violations to 59 by the sixth, in 33
minutes. The seventh iteration, the router's first on the guides' tiles,
then ran for 1 h 59 min on one thread and ended where it began::

    [INFO DRT-0195] Start 7th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 59.
    [INFO DRT-0267] cpu time = 01:56:43, elapsed time = 01:59:34, memory = 2677.54 (MB), peak = 3261.52 (MB)

The route was clean after the eleventh iteration (2 h 46 min in all), and
the router's antenna check then found 81 violations, so the flow placed 88
diodes and began a second detailed route, which was stopped with the session.
The 15 violations left after the eighth iteration all lay in the pin field
of ``bsum_in_data`` at the south edge (x = 1,611 to 1,642 um, y = 1 to 5 um),
shorts and spacing on Metal2 and Metal3 between ``bsum_in_data`` nets and
``scan_in[3]`` and ``scan_in[4]``::

    violation type: Short
        srcs: net:scan_in[4] net:bsum_in_data[184]
        bbox = (1640.5400, 1.5800) - (1640.7400, 1.7800) on Layer Metal3

Those two chains belong to lane 1 (south-west), but every scan pin stood east
of the band, so their nets ran west along the die edge through the band's
pins, where every Metal2 and Metal4 track holds a pin.

Pins after the first detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three pin changes followed from try F's route and the channel check, each
judged at global route on try K2's settings at 10 threads:

- Try L placed the scan pins of lanes 0 and 1 west of the band and reordered
  the channel pins after global placement by the mean position of the cells
  on each port's net. A review of the change found that those cells were the
  port buffers, which global placement leaves beside the first pin order, so
  the reorder followed the old order (findings T7 to T12 in the design
  review). Try L's channel check had 12 gcells over.
- Try M looked through the port buffers to the cells behind them, moved each
  buffer with its slot, and placed the pins of the top's own chains on the
  side of their end flops after stitching. The channel's mouth cleared, and
  6 gcells were over at the die edge, where the pins stood on consecutive
  tracks and held more nets a gcell row than the adjusted tracks.
- Try N spread each pin group evenly over its span. One gcell was left over,
  Metal5 at the mouth with 17 nets on 16.15 tracks. The guides there include
  the antenna repair's jumpers, which lift long channel nets onto Metal5
  beside their gates. Routed again from try N's database, the guides had 2
  Metal5 gcells over before the antenna repair and none after a repair with
  diodes only (worst Metal5 0.991), which the flow now uses.

Try L also ran the second electrical repair after the reroute, which took
the output FIFO net to ``vox_addr[15]``'s register from 3.06 ns of slew to
within the limit. From try L on, no slew or capacitance violator was left on
the global route's estimate.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 30

   * - Try
     - Change
     - Setup (ns)
     - Hold (ns)
     - Channel check (gcells over)
   * - K2
     - as committed before
     - -0.00
     - -0.01
     - 4 (try F's figure)
   * - L
     - scan by side, channel order by port buffer
     - +0.24
     - -0.04
     - 12
   * - M
     - order through the buffers, top chains by side
     - +0.03
     - -0.02
     - 6, die edge
   * - N
     - pins spread over their spans
     - +0.28
     - -0.00
     - 1, Metal5 at the mouth
   * - N, rerouted
     - antenna diodes only
     - not read
     - not read
     - 0

Not done
~~~~~~~~

Tries C, D, E1 and E2 were stopped during their global route, so their area
after the route and their timing were not read. Try F's second detailed
route was stopped with the session, so try F has no sign-off. Tries L to N
were judged at global route only. The settings of try N, the clock taps and
the diode-only antenna repair were built to GDS and signed off in run 11
(``outline_signoff.rst``).
