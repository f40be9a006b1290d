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
+0.020 ns, against -0.293 ns and -0.115 ns before. The second round and the
top's sign-off had not run when this record was written, and the session
ended before them.
