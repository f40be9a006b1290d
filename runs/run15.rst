Run 15: make signoff with the converter's reset on a clock edge
===============================================================

Run 15 is ``make signoff CORES=10`` in a clean clone, with the build folder
empty at the start, built in steps as the commits landed:

- ``make lane`` and ``make lane-views-base`` at commit b313cdc, from 14:45
  (lane flow 77 minutes). The lane reads only its own modules from that
  commit on, so the later changes to top-level RTL leave its build standing.
- ``make signoff`` at commit d76a79e, from 16:02, which holds the converter's
  reset change (``runs/reset_crossing.rst``). Its lane steps found the lane
  up to date, apart from a new merge of the lane's GDS.
- At 18:25, between the top's route and its ECO, the clone was brought to
  8d27167. The files changed since d76a79e are documents, the testbench, the
  crossing check, the top's sign-off configuration and pending list, and the
  Makefile's own-check lists, and none is read by the flow.
- The top's ECO stopped at 19:06 (below). Commit b8dca91 changes its
  legalization check, and ``make top-eco``, ``top-eco-parasitics``,
  ``top-eco2`` and ``top-signoff`` were started again at 19:21.

Lane
----

The lane's sign-off gives SIGNOFF PASS (31 groups pass; rebuilt, levels and
faults not applicable). Its figures equal runs 12 to 14: setup +0.478 ns,
hold +0.129 ns, cell area 743,888 um2, 22,656 excepted endpoints, clock slew
93.3 ps, mutants 26 of 30 with its extra bench.

Top
---

The tie step kept 997 of 5,415 ``sg13g2_tiehi`` cells (run 14: 993). Global
route ended with no overflow on any layer, and detailed route with 0
violations. The flow's report of the routed base database gives setup
+0.633 ns, hold -0.104 ns at 147 endpoints, which the ECO repairs, and
711,299 um2 of standard cells (run 14: 717,808 um2).

The first ECO round stopped after its hold repair::

    [INFO FLW-0927] largest legalization move 695.3 um (hold11706)
    Error: eco.tcl, 166 legalization moved hold11706 by 695.34 um

A scratch copy of the ECO script that listed the moved cells showed
``hold11706``, a ``sg13g2_dlygate4sd3_1`` from ``reg_wdata[26]`` to the port
buffer, put at x = 710.4 um halfway along the west channel, which has no
rows, and legalized at x = 1,394.4 um at the channel's mouth, beside the
buffer it drives. The move lengthens its input net as much as it shortens
its output net. Commit b8dca91 judges the growth of the moved cell's nets
instead, and the listing pass on the same database then gave::

    [INFO FLW-0927] largest growth of a moved cell's nets at legalization 33.7 um (u_regs/hold11575)

That hold repair also spent about 110 of its 242 buffers on one endpoint
without gain, ``u_merger/g_lane[3].u_lane/word_data[27]$_DFF_P_/SCD``, the
first flop of the top's chain on ``scan_in[14]`` (-0.065 ns), which the
flow's delay cell at the pin then mended. The channels' input port buffers
are ``sg13g2_buf_4`` since 6072a15, which this run is the first to build,
and the delay cell on ``reg_wdata[26]`` is on such a path. Most of the 183
hold misses before the ECO (worst -0.115 ns on sign-off's extraction) were
at the configuration copy (``u_regs/cfg_*``).

On b8dca91 the first ECO round inserted 243 cells, resized one and took out
907 repair diodes, routed 1,119 nets again and ended with 0 router
violations after its antenna rounds (58 minutes). Its estimate after the
repair, on sign-off's extraction of the base, was setup +0.281 ns and hold
+0.020 ns, against -0.293 ns and -0.115 ns before. The session ended before
the second round.

Second round and its sign-off
-----------------------------

From 20:54 on 24 December, in the same clone brought to 901724d (documents
only since b8dca91), ``make top-eco-parasitics top-eco2 top-signoff
CORES=10``. The second round's hold repair found 28 endpoints, inserted 54
``sg13g2_dlygate4sd3_1`` and one ``sg13g2_buf_1`` at a pin
(``u_merger/g_lane[1].u_lane/g_entry[1].stored[18]$_DFF_P_/SCD``), routed 110
nets again and ended with 0 router violations. Its listing pass estimated
hold +0.023 ns and no setup miss, and the largest growth of a moved cell's
nets was 32.2 um.

The top's sign-off of that database (variant ``eco2``) ended::

    SIGNOFF FAIL vsc (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

with setup +0.235 ns, hold +0.024 ns, cell area 713,710 um2, 5,072 excepted
endpoints, and drc passing after 3,976 s. Its two failures::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_merger/u_output_fifo/vox_data[29]$_DFF_PN0_/D 2.576 ns (at most 2.507), u_merger/u_output_fifo/u_fifo/_1626_/Y 2.574 ns (at most 2.507)
    fail excepted_endpoints: 5072, recorded as 5066 (within 0.02)

and the same slew item in shift and mbist. The four pins are two nets at the
slow corner: a ``sg13g2_nand4_1`` of the output FIFO's read multiplexer at
y = 1,043 um driving ``vox_data[29]``'s register at y = 1,561 um, 518 um
away, and the lane pin ``u_lane1/ctl_busy`` driving
``u_regs/lane_busy[1]`` and the antenna cell beside it (2.538 ns). Neither
ECO round runs the electrical repair (``flow/common/eco.tcl`` gives the
reason), and the base flow's repair judged these nets on its own estimate.

Third round
-----------

A first try at commit 084f98f ran the electrical repair in a third round at
5% margins. Its listing pass buffered the two slew nets and five fanout
nets, but it left ``_1626_/Y`` at the limit in its own estimate, with its
repeater ``wire11782`` still driven through most of the wire: the repair
sees no wire on the nets that it makes in an ECO session (EST-0027). That
run was stopped during its detailed route.

Commit cef0ea9 puts a ``sg13g2_buf_8`` beside the driver of each net over
150 um whose slew on sign-off's extraction is over 90% of the limit
(``flow/vsc/eco_slew.tcl``), ahead of the timing repair. On the second
round's extraction (``make top-eco2-parasitics``) it looked at 3,641 long
nets and buffered three::

    [INFO FLW-0976] u_lane1/ctl_busy: slew 2.514 ns, a sg13g2_buf_8 beside it for 2 loads, now 2.490 ns
    [INFO FLW-0976] u_lane3/ctl_release_mask[0]: slew 2.279 ns, a sg13g2_buf_8 beside it for 2 loads, now 2.250 ns
    [INFO FLW-0976] u_merger/u_output_fifo/u_fifo/_1626_/Y: slew 2.574 ns, a sg13g2_buf_8 beside it for 1 loads, now 2.508 ns

The "now" figures still carry the old net's extracted wire, which the
session keeps until the net is routed again. The round found no setup or
hold miss, moved no cell by more than 41.1 um of net growth, routed 6 nets
again and ended with 0 router violations (10 minutes). The flow's report of
``eco3`` gives setup +0.439 ns and hold +0.037 ns.
