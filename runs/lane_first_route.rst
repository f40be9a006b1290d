First routed lane and its first whole sign-off
==============================================

The lane at commit 26fc9f0 (RTL of the second timing pass) was taken through
the flow to GDS with 8 threads, and ``signoff run signoff/vsc_lane.toml`` was
run whole on the result. This is the first pass to GDS; it shows where the
closure work lies.

Flow
----

============================ ============ =====================================
Stage                        Wall time    Result
============================ ============ =====================================
synthesis                    1 min 19 s   34,615 logic cells, 4,868 flops
global placement             1 min 53 s
placement repair             5 min 48 s
clock tree and repair        3 min 10 s   471 hold buffers in the first trial
global route and repair      9 min 42 s   no overflow on any layer
detailed route               50 min 24 s  0 violations, after four antenna rounds
final report and GDS         3 min 42 s
whole flow                   67 min 47 s
============================ ============ =====================================

Global route used 61% of Metal2 after the 0.65 adjustment, and the detailed
router took 2,363 s for its main pass and the rest for the rounds that follow
each antenna repair. The flow's final report read::

    worst slack max -0.46
    tns max -5.69
    u_window.bist_b_ren_pin$_DFF_PN0_/Q       8     11     -3 (VIOLATED)

The routed lane holds 709,989 um2 of standard cells (fill excluded) in the
1,428,065 um2 of core left by the four SRAMs, 49.72% by
``scripts/utilization.tcl``. The picture is ``vsc_lane_route.png``.

Clock tree
----------

The sixteen SRAM clock pins were detached ahead of the tree and each SRAM got
a copy of its nearest leaf buffer::

    [INFO FLW-0913] u_window.g_bank\[1\].u_sram/u_macro: 4 clock pins on sram_clock_buffer_2,
      a copy of clkbuf_leaf_10_core_clk_regs on clknet_5_25_0_core_clk_regs

The tree builder split the registers (``core_clk_regs``) from the clock gates
and balanced the two with 86 delay buffers. The views record an insertion
delay of 0.98 to 2.06 ns at the slow corner.

Sign-off
--------

========================= ======== =================================================================
Check                     Result   Figure
========================= ======== =================================================================
lock, design, size        pass
structure                 fail     unread inputs ``ctl_win_base[6:4]``
placement, macros, grid   pass
equiv, routing, lvs       pass
crossings                 fail     3,716 crossings from ``core_rst_n`` with no entry
antenna, parasitics       pass
bench, coverage, gatesim  pass     gatesim 22 of 22 on the synthesized and final netlists
electrical                fail     17 slew misses (2.90 ns against 2.51), 6 SRAM outputs over 64 fF
slack                     fail     setup -1.13 ns slow (90 endpoints), hold -0.072 ns fast (60)
rtl                       fail     38 of 5,040 registers not paired with the RTL (interpolator)
power, ir                 pass
mutants                   fail     23 of 30 caught (76.7%), control 17 of 20
========================= ======== =================================================================

The setup miss is the walker's operand select into the multiplier's middle
rows, which the flow had read as -0.46 ns::

    setup/func/slow_1p08V_125C: -1.1289 ns, u_row_walker/plane_hot[17]$_DFF_PN0_/Q to
      u_row_walker/u_multiplier/g_level[3].rows_in[118]$_DFF_PN0_/D; 90 of 10317 endpoints miss

Sign-off extracts the slow corner at 1.12 times the rule deck's capacitance
and the fast one at 0.88, which the flow does not. Three gates of that path,
each a single-drive cell on a long wire, took 1.3 to 2.0 ns. The hold misses
are SRAM address pins, whose clock now comes from the register tree, against
address registers behind a clock gate.

The rtl check could not pair the interpolator's stage-3 and stage-4 weight
and sample registers, which synthesis mapped as memories with names of its
own word layout. Gatesim passed on both netlists, so the logic is not in
doubt, only the names.

Power over the bench's peak window (561,482 to 592,494 ns of the sustained
workload) was 48.9 mW for one lane, 20.0 mW of it in the four SRAMs and 14.3
mW in the clock network, and the static drop at that power 0.669 mV (0.056%
of the supply) against the lane's limit of 0.8%.

Fixes that followed
-------------------

* The walker multiplier's register moved up one more carry-save level
  (``EARLY_LEVELS`` = 2), commit 1cefaff.
* The lane flow repairs to 0.5 ns of setup and 0.15 ns of hold margin, and to
  20% inside the slew and capacitance limits.
* The interpolator's weight and sample registers became packed arrays, so
  they keep the RTL's names (commit a840199).
* ``ctl_win_base[6:4]`` is allowed as unread with its reason, and the lane's
  reset has a crossing entry.

The lane's mutant survivors and the remaining checks are listed in
``signoff/pending``.
