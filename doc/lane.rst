Lane
====

A lane owns the voxels whose azimuth index a lies in [B(q), B(q + 1)), walks
all 31 elevation bands of a volume, and produces one trilinearly interpolated
voxel per ``core_clk`` cycle. Lane q holds beams b(q) to b(q) + 13 of four
elevation slices.

Units and files
---------------

=================== ============================ ==============================================
Unit                Files                        Function
=================== ============================ ==============================================
row walker          ``vsc_row_walker.sv``        band, z and row sequencing, slot flags, segment bounds
row setup           ``vsc_row_setup.sv``         per-row reciprocal, square root and start values
voxel stepper       ``vsc_stepper.sv``           per-voxel recurrences by addition, issue control
bank mapping        ``vsc_bank_map.sv``          integer and fraction split, bank swap, registered addresses
window              ``vsc_window.sv``            four SRAM wrappers, write port, read registers, BIST compare
interpolator        ``vsc_interpolator.sv``      corner weights, carry-save sum, one merge adder
output queue        ``vsc_output_queue.sv``      voxel queue and credits toward the merger
=================== ============================ ==============================================

Stepper to bank mapping
-----------------------

The stepper issues at most one voxel a cycle. Nothing after the stepper
stalls, because the stepper issues only when the output queue has reserved a
place for the voxel (``step_ready``).

===================== ==== ===== =========================================================
Signal                Dir  Width Function
===================== ==== ===== =========================================================
``step_ready``        to   1     the output queue can take one more voxel
``step_valid``        from 1     a voxel is issued
``step_a``            from 22    azimuth index, unsigned Q6.16, in [B(q), B(q + 1))
``step_e``            from 21    elevation index, unsigned Q5.16, in [band, band + 1)
``step_rho``          from 24    range index, unsigned Q8.16, clamped to [0, 191)
``step_keep``         from 1     inside the field of view (0 <= rho < 191 before clamping)
``step_addr``         from 32    byte address of the voxel
``step_last``         from 1     last voxel of the row segment
``step_release``      from 1     band-end marker, may come in a cycle without a voxel
``step_release_mask`` from 4     slots that the band releases
===================== ==== ===== =========================================================

The band-end marker travels down the pipeline and leaves the lane as
``ctl_release_valid`` when it passes the SRAM read stage. The row walker keeps
the slot flags (complete and slice tag per slot). ``ctl_start`` clears them,
``ctl_fill_valid`` sets one, and a band starts only when its two slices are
complete with the right tags.

Window map
----------

With local azimuth l = a0 - b(q) (0 to 13) and slice s, a beam lies in bank
{s mod 2, l mod 2} at word address {(s >> 1) mod 2, l >> 1, w}. Word w holds
samples 3w to 3w + 3 in bytes 0 to 3, and sample 192 (byte 3 of word 63) is
zero. For a voxel with a0 = floor(a), e0 = floor(e), rho0 = floor(rho), the
four reads are beams a0 and a0 + 1 of slices e0 and e0 + 1 at word
w = rho0 div 3, and the two range neighbours of each read are bytes
rho0 mod 3 and rho0 mod 3 + 1. The integer parts are clamped to a0 in 0..46,
e0 in 0..30 and rho0 in 0..190.

Interpolation
-------------

With W = ``WEIGHT_BITS`` (6), the fractions fa, fe and fr are the top W
fraction bits of a, e and rho. The one-dimensional weights are
A1 = fa, A0 = 2^W - fa, and likewise E and R, each W + 1 bits. The corner
weight of corner (x, y, z) other than (0, 0, 0) is
floor(Ax * Ey * Rz / 2^(2W)), and corner (0, 0, 0) takes 2^W less the other
seven, so the eight weights sum to exactly 2^W. The voxel value is
(sum of weight times sample + 2^(W - 1)) >> W, saturated at 255.

Pipeline
--------

Every input of the lane passes an input register before it reaches a unit,
and every output leaves from a register, except ``scan_out``, which is tied
low in the RTL because the chains are stitched by the flow. The stepper
issues a voxel in a cycle in which ``step_ready`` is high, and the voxel then
moves through the stages below without a stall. Cycle 0 is the cycle in which
``step_valid`` is high.

===== ================== ============================================== ===============================================
Cycle Unit               Work in the cycle                              Registers loaded at the end of the cycle
===== ================== ============================================== ===============================================
0     bank mapping       clamp, local azimuth, word and byte lane,      SRAM read enables and addresses, routing bits
                         bank swap
0     interpolator       products fa fe, fa fr and fe fr                products and fractions
0     output queue       place reserved                                 address, keep and last of the entry
1     window             addresses at the macro pins                    macro samples the read, ``ctl_release_valid``
1     interpolator       product fa fe fr                               triple product
2     window             macro access                                   read data registers at the macro outputs
2     interpolator       seven corner weights                           weights
3     interpolator       byte select, corner routing, weight of         eight samples and eight weights
                         corner (0, 0, 0)
4     interpolator       partial products, carry-save tree              sum and carry vectors
5     interpolator       merge adder, rounding, saturation              voxel value
6     output queue       entry write                                    value of the entry
7     output queue       head entry and credit check                    ``lvox_`` output registers
===== ================== ============================================== ===============================================

A voxel therefore appears on ``lvox_valid`` at the earliest 8 cycles after
its ``step_valid``, and holds a place in the output queue from the end of
cycle 0 to the end of cycle 7. A band-end marker issued with ``step_release``
in cycle 0 is registered beside the read addresses and leaves on
``ctl_release_valid`` in cycle 2, after the macros have sampled the last read
of the band at the end of cycle 1. The distributor may then write the
released slot at once, because the top adds its own register on the way.

The registers of every stage sit behind ``vsc_clock_gate``, enabled by the
valid bit of the data that enters the stage, with test enable
``scan_en | test_mode``. Valid bits, counters, the input registers and the
control outputs run on the ungated clock. ``core_rst_n`` resets them
asynchronously, and the lane uses it as it comes from the top.

Bank mapping
------------

``vsc_bank_map`` takes the integer parts of ``step_a``, ``step_e`` and
``step_rho``, clamps them as the window map states, and forms the local
azimuth l = a0 - b(q) from the registered ``ctl_win_base``. The even bank of
each pair holds whichever of the two beams (or slices) is even, so the four
addresses need no comparison:

======= ================== ======================== ==========================
Bank    Slice parity, beam Slot bit                 Beam pair
        parity
======= ================== ======================== ==========================
0       even, even         bit 1 of the even slice  (l + 1) >> 1
1       even, odd          bit 1 of the even slice  l >> 1
2       odd, even          bit 1 of the odd slice   (l + 1) >> 1
3       odd, odd           bit 1 of the odd slice   l >> 1
======= ================== ======================== ==========================

The word address of bank k is {slot bit, beam pair, rho0 div 3}. The
addresses are registered and drive the macros directly, so the bank address
is computed in the cycle before the read. Reads are issued only for voxels
with ``step_keep`` high. The routing bits passed on are rho0 mod 3, l mod 2
and e0 mod 2.

Window
------

``vsc_window`` holds the four ``vsc_sram_2p`` wrappers. Port A reads for the
interpolator and port B takes the window writes straight from the ``win_``
input registers, so a word presented on the ``win_`` ports is written by the
macro at the end of the next cycle. The port A output of each macro goes into
a register with no logic in between, because the read path budget in the
Specification (section Timing budgets) leaves room for wire only.

The ``bist_`` controls pass two register stages after the input registers
before they reach the macros' BIST pins, all with the same delay, so the
sequencer's own spacing of enables and addresses holds at the macros. The
write pattern bit is repeated on all 32 data bits. A BIST read of port A uses
the same read data registers as the interpolator, and port B has its own 32
registers a macro. The data is compared with ``bist_expect`` delayed to match,
and a miscompare sets the sticky bit 2 * bank + port of ``bist_fail``.
``bist_clear`` clears the bits, and a miscompare in the same cycle is kept.

==================================================== ===========================
Event at the lane ports in cycle c                   Effect at the end of cycle
==================================================== ===========================
``win_valid`` with ``win_bank``, ``win_addr`` and    c + 1, macro write
``win_data``
``bist_a_*`` or ``bist_b_*`` read with               c + 3, macro read
``bist_expect``
the same read, data differs from ``bist_expect``     c + 5, ``bist_fail`` bit set
``bist_clear``                                       c + 1, ``bist_fail`` cleared
==================================================== ===========================

The macro requires its memory enables to be low for a cycle before and after
every change of its BIST enable. The sequencer keeps the BIST enables low
itself. The window also holds the functional enables of both ports low at the
macros from the cycle after ``bist_en`` rises at the ports until the fourth
cycle after it falls, which covers the cycle on each side of the change at the
macros. A window write or a voxel read in that time is dropped, which can only
happen if a conversion or a refill runs across a change of ``bist_en``. A
window write presented in cycle c is dropped when ``bist_en`` is high in any of
cycles c - 3 to c.

Interpolator
------------

``vsc_interpolator`` implements the rule under Interpolation. Because
A0 = 2^W - fa, E0 = 2^W - fe and R0 = 2^W - fr, each product of three
one-dimensional weights is a signed sum of the fraction products:

=========== ==================================================
Corner      Ax Ey Rz
=========== ==================================================
(1, 1, 1)   fa fe fr
(1, 1, 0)   fa fe 2^W - fa fe fr
(1, 0, 1)   fa fr 2^W - fa fe fr
(0, 1, 1)   fe fr 2^W - fa fe fr
(1, 0, 0)   fa 2^2W - fa fe 2^W - fa fr 2^W + fa fe fr
(0, 1, 0)   fe 2^2W - fa fe 2^W - fe fr 2^W + fa fe fr
(0, 0, 1)   fr 2^2W - fa fr 2^W - fe fr 2^W + fa fe fr
=========== ==================================================

Every such product lies in [0, 2^3W), so the sums are formed modulo 2^3W and
the corner weight is bits 3W - 1 to 2W of the result. The weights need three
W by W multipliers and one 2W by W multiplier in place of eight multipliers
of 2W + 1 by W + 1 bits. Corner (0, 0, 0) then takes 2^W less the other seven
on W + 1 bits.

The weighted sum follows sections III-B and III-C of "FIRGEN: A
Computer-Aided Design System for High Performance FIR Filter Integrated
Circuits" (Jain, Yang and Yoshino). Each of the eight weights is ANDed with
each bit of its sample, which gives 64 partial products, and the rounding
constant 2^(W - 1) is added as a 65th row. Rows of 3:2 carry-save adders
(``vsc_csa.sv``) reduce the 65 rows to two in ten levels (65, 44, 30, 20, 14,
10, 7, 5, 4, 3, 2) with no carry propagation. The sum and carry vectors are
registered in front of the single merge adder, which is W + 9 bits wide. The
largest true sum is 255 * 2^W + 2^(W - 1), below 2^(W + 9), so the modular
sum is exact. Bits W + 8 to W are the rounded value, which saturates to 255
when bit W + 8 is set.

Output queue
------------

``vsc_output_queue`` holds 12 entries of address, keep, last and value.
The address, keep and last bits are written when the voxel is issued, and
the value when it leaves the interpolator, both in issue order. An entry is
sent when its value is present and a credit is held. The queue starts with 8
credits, spends one on each ``lvox_valid`` and gets one back on each
``lvox_credit`` pulse. ``lvox_data`` is zero when ``lvox_keep`` is low.

A place is reserved for each issued voxel until the voxel is sent.
``step_ready`` is registered and is high in a cycle when the reservations at
its start are fewer than 12. The stepper acts on ``step_ready`` in the cycle
it samples it, so every voxel in flight has a place even if credits stop.

The lane sends one voxel a cycle as long as each ``lvox_credit`` pulse comes
at most 5 cycles after the ``lvox_valid`` cycle that it answers. The 8 credits
then cover the loop, which takes 3 more cycles inside the lane. A credit that
comes d > 5 cycles after its ``lvox_valid`` limits the lane to 8 voxels in
d + 3 cycles, whatever the queue depth.

``ctl_busy`` is registered and is high from the second cycle after
``ctl_start`` while the row walker, the row setup or the stepper hold work,
while any voxel is reserved, or while a band-end marker is on its way to
``ctl_release_valid``.

Size
----

The weight width sets the size of the interpolator alone. The counts below
come from a trial synthesis of ``vsc_lane`` with Yosys (``read_slang``,
``synth`` and ABC against the slow-corner library), with the unit boundaries
kept and the SRAM as a black box. They are taken before scan insertion,
buffering and repair, so the flow's own counts will differ.

===================== ========== ========== ==========
Unit                  W = 6      W = 8      W = 10
===================== ========== ========== ==========
row walker            9,568      9,563      9,563
row setup             8,330      8,330      8,330
voxel stepper         2,005      2,005      2,005
bank mapping          109        109        109
window                632        632        632
interpolator          4,655      6,398      8,458
output queue          1,337      1,337      1,337
lane top              381        381        381
total                 27,017     28,755     30,815
===================== ========== ========== ==========

The lane top holds the input and output registers and the four macros.
