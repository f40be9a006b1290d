Geometry
========

Three units of each lane produce the lane's voxel stream. The row walker
sequences bands, planes and rows, keeps the slot flags and computes once per
plane the beam lines, the lane's segment and the band's rows. The row setup
computes once per row a reciprocal square root and the forward differences of
the range along the row. The voxel stepper issues one voxel a cycle by
addition only. The arithmetic below is bit-exact. ``model/geometry.py``
implements it with Python integers, and the RTL matches it voxel for voxel.

Walk order
----------

A lane walks the 31 elevation bands in order. Within band j it walks the
planes k = 0 to NZ - 1, and within a plane the rows of the band, which are the
rows whose e lies in [j, j + 1), in increasing y. Every row contributes the
lane's segment, the contiguous voxels whose a lies in [B(q), B(q + 1)).
A band that has no rows still passes through the walk and ends with its
band-end marker.

A band starts only when slices j and j + 1 are complete in their slots
(slot = slice mod 4) with matching slice tags. ``ctl_start`` clears the
complete flags, ``ctl_fill_valid`` sets the flag of ``ctl_fill_slot`` and
stores ``ctl_fill_slice`` as its tag, and the walker clears the flags of the
released slots when it issues the band-end marker. A fill in the same cycle
as a clear of the same slot wins. Band j releases slot j mod 4, and band 30
releases slots 2 and 3 (mask ``1100``).

The walk direction along x is fixed per lane. A lane with B(q + 1) <= 23.5
(``own_hi`` <= 376) lies at x <= 0 and walks its segments from high i to low
i, and every other lane walks from low i to high i. The range therefore rises
along the walk wherever a segment does not straddle x = 0, and a row ends at
the first voxel after which the range reaches 191 on the rising side. This
trims the segment to the range limit without a second square root.

A plane is left out of the walk once z >= R0 + 191, and so are all later
planes of the band. A row is left out when y^2 + z^2 reaches (R0 + 191)^2,
and a row whose first voxel already lies at or beyond range 191 on the rising
side is dropped by the row setup. Voxels that the walk leaves out count as
outside the field of view.

A lane's segment and a band's rows are found on the lines a(i) and e(j) as
the walker computes them, so membership is decided on the hardware's own
indices. This holds only while the line factors and steps are exact. Near the
apex one voxel pitch can span many beams (p KA / z of them), and a factor or
step that was limited or wrapped to its register would give lines that
disagree with the estimates of the bounds. A lane could then issue voxels of
another lane or band. A plane in which KAZ, KEZ, DA or DE leaves its format
(see Plane values) is therefore left out of the walk in every lane, and its
voxels count as outside the field of view. With Z0 >= PITCH and KA and KE
below 128 no step reaches that limit, so the rule never removes a voxel for
which the error bounds are claimed.

Arithmetic
----------

Every value is an integer that holds a fixed-point number, written Qm.n where
the text needs it. A shift right (>>) is arithmetic and rounds toward minus
infinity. wrap(v, n) keeps the low n bits of v as a signed number.
high(v, n) is the smaller of v and 2^(n-1) - 1, wrapped to n bits.
length(v) is the number of bits of a non-negative v (0 for 0), and
sq(v) = v * (v >> 6), a square whose second factor drops six fraction bits.
Register names are those of the Interface document. X0 and Y0 are signed,
every other register is unsigned, and NX, NY and NZ are the counts (SIZE
fields plus one).

Conversion constants
~~~~~~~~~~~~~~~~~~~~

The walker computes these once after ``ctl_start``.

============== =========================================== ===========
Name           Value                                       Format
============== =========================================== ===========
KQA            high((QA * (KA >> 3)) >> 17, 24)            Q8.16
KQE            high((QE * (KE >> 3)) >> 17, 24)            Q8.16
XQ             (KQA * (X0 >> 6)) >> 10                     Q20.12
YQ             (KQE * (Y0 >> 6)) >> 10                     Q20.12
RMAX           R0 + 191 * 2^12                             Q11.12
RMAX2          sq(RMAX)                                    Q22.18
PLANE          NX * NY
descending     B(q + 1) <= 376 (Q6.4)
============== =========================================== ===========

KQA and KQE are close to 1 / p, and XQ and YQ to X0 / p and Y0 / p. They only
place the first guess of a bound.

The row setup normalizes the pitch once. With L = length(PITCH),
pitch exponent EP = L - 13, pitch mantissa PM = PITCH * 2^(17 - L) (Q1.16, in
[1, 2) for a non-zero pitch) and P2 = (PM * PM) >> 17 (Q1.16, PM^2 / 2).

Plane values
~~~~~~~~~~~~

For band j and plane k the walker forms z = Z0 + k * PITCH (Q.12, by
repeated addition). If z >= RMAX the band ends here. Otherwise:

#. Reciprocal. EZ = max(0, length(z) - 13), ZM = z * 2^(10 - EZ) (Q1.22,
   in [1, 2)), seed Y = RECIPROCAL[(ZM >> 15) mod 128],
   correction = wrap(2^23 - 1 - ((ZM * Y) >> 10), 25) and
   inverse = wrap((Y * correction) >> 10, 25) (Q1.22). Then 1 / z is
   inverse * 2^-22 * 2^-EZ.
#. Beam line factors. KAZ = (KA * wrap(inverse >> 6, 18)) >> 18 and KEZ
   likewise with KE, both Q8.10 and scaled by 2^EZ.
#. Steps. DA = (KAZ * PITCH) >> (4 + EZ) and DE = (KEZ * PITCH) >> (4 + EZ),
   unsigned Q7.18.
#. Format check. If KAZ or KEZ reaches 2^17, or DA or DE reaches 2^25 (128
   beams a voxel), the plane has no work.
#. Lines. A0 = wrap(23.5 * 2^18 + ((KAZ * X0) >> (4 + EZ)), 40) and
   E0 = wrap(15.5 * 2^18 + ((KEZ * Y0) >> (4 + EZ)), 40) (Q.18). The lane's
   azimuth of voxel i is a(i) = A0 + i * DA and the elevation of row j is
   e(j) = E0 + j * DE, exactly. Both are the same in every lane.
#. Helpers. ZQA = (QA * (ZM >> 6)) >> 18 and ZQE = (QE * (ZM >> 6)) >> 18
   (Q1.22).
#. Bounds, as below: the lane's segment [I0, I1) from A0 and DA against B(q)
   and B(q + 1), and the band's rows [J0, J1) from E0 and DE against j and
   j + 1. If I1 <= I0 or J1 <= J0 the plane has no work.
#. Segment. N = I1 - I0, middle M = (I0 + I1) >> 1. Walking up, the first
   voxel is I0, its azimuth a(I0) and tau = -(N >> 1). Walking down, the
   first voxel is I1 - 1, its azimuth a(I1) - DA and tau = -((N - 1) >> 1).
   The azimuth of the first voxel is kept modulo 2^24.
#. Middle. XM = X0 + M * PITCH limited to +-(2^23 - 1) (Q12.12), negated when
   walking down. XM2 = sq(XM) and Z2 = sq(z) (Q.18).

A bound for target T (Q.18) over index range [0, LIMIT] with helper H and
offset O (the target less 23.5 or 15.5, in Q.4) starts from the guess
c = (((O * ZQ) >> (14 - EZ)) - H + 2048) >> 12, clamped to [0, LIMIT], where
ZQ, H and LIMIT are ZQA, XQ and NX for the segment and ZQE, YQ and NY for the
rows. With v = line0 + c * step it is c + 1 (with value v + step) if
c < LIMIT and v < T, else c - 1 (value v - step) if c > 0 and
v - step >= T, else c (value v). Targets are B * 2^14 for the segment and
j * 2^18 and (j + 1) * 2^18 for the rows. The guess is within one index of
the bound when QA and QE are the host values round(2^48 / (KA * PITCH)) and
round(2^48 / (KE * PITCH)).

Rows
~~~~

Row j (J0 to J1 - 1) takes y = Y0 + j * PITCH, e(j) = e(J0) + (j - J0) * DE
and the address of its first voxel BASE + k * PLANE + j * NX + first voxel,
modulo 2^32. With Y the y limited to [-2^23, 2^23 - 1],
C2 = sq(Y) + Z2. The row is left out if C2 >= RMAX2, and otherwise goes to
the row setup with SQ = ((XM2 + C2) * 2^6) mod 2^47 (r^2 at the middle,
Q.24), XM and tau. The row's e is issued as (e(j) mod 2^24) >> 2 (Q5.16).

The walker, the setup and the stepper keep a, e and DA modulo 2^24
(64 beams). This is exact for every issued voxel, because a voxel of a
segment or band lies inside the field of view, and a segment of two or more
voxels has DA below 47 beams.

Row setup
~~~~~~~~~

The setup works on mantissas of 16 fraction bits and keeps the binary
exponents apart.

#. Normalize. E = max(0, (length(SQ) - 25) >> 1), S = SQ >> (2E + 9)
   (Q2.15, in [1, 4)). The seed is G0 = ROOT[64 + ((S >> 10) mod 64)] when
   S >= 2^16 and ROOT[(S >> 9) mod 64] otherwise.
   X = wrap(XM shifted left by 4 - E, or right by E - 4, 18) (Q1.16,
   XM / 2^E).
#. Newton step and coefficients, in this order, each wrapped to 18 bits
   unless stated:

   ========== ========================================= ========================
   Value      Formula                                   Meaning
   ========== ========================================= ========================
   X2         (X * X) >> 17                             x^2 / 4^E
   C          S - X2                                    c^2 / 4^E
   Y2         (G0 * G0) >> 4                            seed squared
   H          ((3 * 2^31) - S * Y2) >> 16               (3 - S G0^2) / 2
   CY         (C * Y2) >> 15
   P2Y        (P2 * G0) >> 10
   G          (G0 * H) >> 10                            1 / sqrt(S)
   CYH        (CY * H) >> 16
   U          (X * G) >> 16                             u = x / r
   W          (CYH * H) >> 16                           1 - u^2
   D1         (PM * U) >> 16                            first coefficient
   P2G        (P2Y * H) >> 16
   PG         (D1 * G) >> 16
   D2         (P2G * W) >> 16                           second coefficient
   R          wrap((S * G) >> 15, 22)                   r / 2^E
   D3         wrap(-((PG * D2) >> 16), 22)              third coefficient
   ========== ========================================= ========================

   The cubic r(M + t) = R 2^E + D1 2^EP t + D2 2^(2EP - E) t^2
   + D3 2^(3EP - 2E) t^3 (all mantissas Q.16) is the Taylor expansion of the
   range about the middle voxel.
#. Shift to the first voxel. With D = max(0, E - EP) and all results wrapped
   to 22 bits: Q1 = (D3 * tau) >> D, B2 = D2 + Q1, C2 = D2 + 2 Q1,
   T2 = D2 + 3 Q1, B1 = D1 + ((B2 * tau) >> D), T1 = B1 + ((C2 * tau) >> D),
   T0 = R + ((B1 * tau) >> D). T0, T1, T2 and D3 are the Taylor coefficients
   at the first voxel.
#. Fixed point. With FB = 30 fraction bits and
   fix(m, n) = (m * 2^32) >> min(63, max(0, 32 - n)):
   f3 = fix(D3, FB - 16 + 3 EP - 2 E), f2 = fix(T2, FB - 16 + 2 EP - E),
   f1 = fix(T1, FB - 16 + EP), f0 = fix(T0, FB - 16 + E).
   The forward differences are F3 = wrap(6 f3, FB + 8),
   F2 = wrap(2 f2 + 6 f3, FB + 8), F1 = wrap(f1 + f2 + f3, FB + 8) and
   F0 = wrap(f0 - R0 * 2^(FB - 12), FB + 14).
#. Drop. A row with F0 >= 191 * 2^FB and F1 >= 0 is dropped. Band-end
   markers are never dropped.

The forward-difference accumulators carry FB = 30 fraction bits because an
error in F3 grows by about n^3 / 6 over n steps. Narrower accumulators fail
the bound check, as shown under "Error bounds".

Voxel stepper
~~~~~~~~~~~~~

For voxel s of a row (s = 0 to N - 1) the stepper issues

============= ====================================================
Output        Value
============= ====================================================
``step_a``    a >> 2, where a starts at the first voxel's azimuth and
              adds DA (walking up) or subtracts it (walking down),
              modulo 2^24
``step_e``    e(j) >> 2
``step_rho``  F0 >> (FB - 16), limited to [0, 191 * 2^16 - 1]
``step_keep`` 0 <= F0 < 191 * 2^FB
``step_addr`` first address plus s (walking up) or minus s
``step_last`` see below
============= ====================================================

and then steps F0 = wrap(F0 + F1, FB + 14), F1 = wrap(F1 + F2, FB + 8) and
F2 = wrap(F2 + F3, FB + 8). Voxel 0 is the last voxel when N = 1 or when
wrap(F0 + F1, FB + 14) >= 191 * 2^FB and F1 >= 0, both with the values of
voxel 0. Voxel s + 1 is the last when s + 2 = N, or when
wrap(F0 + 2 F1 + F2, FB + 14) >= 191 * 2^FB and wrap(F1 + F2, FB + 8) >= 0,
both with the values of voxel s. The stepper issues nothing after the last
voxel of a row. A band-end marker takes one cycle with ``step_release`` high
and no voxel.

Seed tables
~~~~~~~~~~~

Both tables have 128 entries of 10 bits (Q0.10), rounded to nearest:

- RECIPROCAL[i] = round(1024 / (1 + (i + 0.5) / 128)).
- ROOT[i] = round(1024 / sqrt(1 + (i + 0.5) / 64)) for i < 64 and
  round(1024 / sqrt(2 + (i - 63.5) / 32)) for i >= 64.

Each seed is within about 2^-8 of the true value over its interval, so one
Newton step leaves about 2^-16.

Error bounds
------------

``python3 model/geometry.py bounds`` walks the reference geometries through
all four lanes at the reset boundaries. It compares every issued voxel with
double-precision geometry from the same register values
(ta = 4096 / KA, te = 4096 / KE) and counts a voxel when its exact a, e and rho
lie at least 1/32, 1/32 and 1/4 inside the field of view. Such a voxel must
be issued by exactly one lane with ``step_keep`` high, and its errors must be
within those bounds. Every kept voxel whose exact indices lie beyond the
field of view by more than the bounds counts as stray, and there must be
none. To stay under a minute the check samples the planes and rows whose
index is 3 modulo 8, plus the first and last of each, and takes about 6
seconds. The option ``--fraction-bits=N`` changes FB and
``--sample=N`` the sampling step.

=========== ======================================================= =============
Geometry    Registers (lengths in samples)                          Size
=========== ======================================================= =============
sector      60 by 40 degree fan, R0 = 0, p = 190/255, x0 = y0 =     256^3
            -127.5 p, z0 = 1, the box just bounds the fan
cube        same fan, p = 76/256, x0 = y0 = -38, z0 = 106.5,        256^3
            the cube lies inside the fan
apex        same fan, p = 0.5, x0 = y0 = -16, z0 = 1                64^3
coarse      same fan, p = z0 = 17268 / 4096, x0 = -107.5,            52 x 38 x 52
            Y0 = 0xFB2AC9 (-77.33), the first plane steps 40.7
            beams a voxel
=========== ======================================================= =============

QA and QE are the host values given above.

=========== ======== ========= ========= ======== ======= ===== ===== ======
Geometry    Voxels   a error   e error   rho err  Missing Twice Stray Result
=========== ======== ========= ========= ======== ======= ===== ===== ======
sector      59,872   0.001644  0.001641  0.016291 0       0     0     PASS
cube        295,936  0.001238  0.001316  0.013023 0       0     0     PASS
apex        1,580    0.001175  0.000851  0.002011 0       0     0     PASS
coarse      314      0.001036  0.000735  0.016653 0       0     0     PASS
=========== ======== ========= ========= ======== ======= ===== ===== ======

With ``--fraction-bits=20`` the same check fails (rho error 0.266 for the
sector box and 1.939 for the cube), which shows that it can fail. Without
the format check the coarse box gives one stray voxel, (26, 19, 0) of lane 2,
issued with a = -182.4 and e = -157.6 against exact values of 43.9 and 43.5.

The bounds hold for settings in this range: Z0 >= PITCH, PITCH at least 1/8,
KA and KE below 128, a fan of at most 45 degrees from the axis in either
direction, NX, NY and NZ up to 512, and ownership boundaries that keep a
lane's segment within 14 beams. Outside it the result stays bit-exact to the
model, but the bounds are not claimed.

Timing and throughput
---------------------

The walker's multiplier delivers a product into its result register three
cycles after the issue. After a start the walker spends 10 cycles on the
conversion constants. It spends 30 cycles on a plane that has rows and a
segment, 23 cycles when the lane has no segment there and 25 when the band
has no rows there, and 4 cycles on each row. It runs ahead of the setup
through a command queue of two entries, the command register and a spare
entry behind it. The walker places a row in the queue whenever the spare
entry is empty and then goes on to the next row or plane. The row setup
starts one row every 16 cycles (band-end markers included), and a row leaves
it about 33 cycles after it enters. The stepper issues one voxel a cycle and
starts the next row in the cycle after the last voxel of the previous one. In
steady state a plane with R rows of N voxels therefore costs about
max(R N, 16 R, 30 + 4 R) cycles, and rows of at least 16 voxels follow each
other without a gap when every plane of the band has at least three rows.
Both queue entries are needed for this. The walker takes 34 cycles from the
last row of a plane to the first row of the next, and the setup covers them
with the row it is working on and the two rows waiting. With the command
register alone a plane of three rows of 16 voxels takes 52 cycles instead of
48. Near the apex, where segments are shorter than 16 voxels or a band holds
one row or none at a plane, the setup and the walker set the rate at 16
cycles a row and 30 cycles a plane.

Ports
-----

All three units run on ``core_clk`` and reset with ``core_rst_n``. Each has
``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` inputs, and every pipeline
register sits behind ``vsc_clock_gate`` with test enable
``scan_en | test_mode``. The lane connects the ``cfg_`` inputs to its
registered ``cfg_`` ports, ``start`` to ``ctl_start``, ``own_lo`` and
``own_hi`` to ``ctl_own_lo`` and ``ctl_own_hi``, and the ``fill_`` inputs to
the ``ctl_fill_`` ports. The ``step_`` outputs are the stepper to bank mapping
signals of the Lane document, and ``step_ready`` comes from the output queue.
``ctl_win_base`` is not used by these units.

``vsc_row_walker``:

==================== ==== ===== ===================================================
Port                 Dir  Width Function
==================== ==== ===== ===================================================
``cfg_x0`` to        in         X0, Y0, Z0, PITCH, SIZE, KA, KE, QA, QE, R0, BASE,
``cfg_base``                    widths as the lane ports
``start``            in   1     ``ctl_start``
``own_lo``           in   10    B(q), Q6.4
``own_hi``           in   10    B(q + 1), Q6.4
``fill_valid``       in   1     a slice is complete in a slot
``fill_slot``        in   2     the slot
``fill_slice``       in   5     the slice
``row_valid``        out  1     a row or band-end command is offered
``row_ready``        in   1     the setup took the command in the cycle before
``row_band_end``     out  1     the command is a band-end marker
``row_release_mask`` out  4     slots released by the band
``row_square``       out  47    SQ, Q23.24
``row_x_middle``     out  24    XM, signed Q12.12
``row_tau``          out  10    tau, signed
``row_count``        out  10    N
``row_a``            out  24    azimuth of the first voxel, Q6.18
``row_step_a``       out  24    DA modulo 2^24, Q6.18
``row_e``            out  21    e of the row, Q5.16
``row_addr``         out  32    byte address of the first voxel
``busy``             out  1     bands left or a command offered
==================== ==== ===== ===================================================

``vsc_row_setup`` (parameter ``FRACTION_BITS`` = 30) takes ``cfg_pitch``,
``cfg_r0``, ``start``, the walker's ``row_`` bundle and ``upstream_busy``
(the walker's ``busy``). It drives the descriptor bundle below and ``busy``,
which is its own work or ``upstream_busy``. The descriptor is held until
``desc_ready`` acknowledges it.

===================== ==== ===== ===================================================
Port                  Dir  Width Function
===================== ==== ===== ===================================================
``desc_valid``        out  1     a descriptor is offered
``desc_ready``        in   1     the stepper took the descriptor in the cycle before
``desc_band_end``     out  1     band-end marker
``desc_release_mask`` out  4     slots released by the band
``desc_count``        out  10    N
``desc_a``            out  24    azimuth of the first voxel, Q6.18
``desc_step_a``       out  24    DA modulo 2^24, Q6.18
``desc_e``            out  21    e of the row, Q5.16
``desc_addr``         out  32    byte address of the first voxel
``desc_rho``          out  44    F0, signed Q14.30
``desc_rho_step1``    out  38    F1, signed Q8.30
``desc_rho_step2``    out  38    F2, signed Q8.30
``desc_rho_step3``    out  38    F3, signed Q8.30
``desc_last``         out  1     the first voxel is the last
===================== ==== ===== ===================================================

``vsc_stepper`` (parameter ``FRACTION_BITS`` = 30) takes ``own_hi``, the
descriptor bundle, ``upstream_busy`` (the setup's ``busy``) and
``step_ready``. It drives the ``step_`` signals of the Lane document and
``walker_busy``, which is high while any of the three units holds work and
goes into the lane's ``ctl_busy``. ``step_valid`` is ``step_ready`` gated
with an active row, in the same cycle.

Both handshakes between the units acknowledge a transfer in the cycle after
it, from a register. The offering unit still offers the command or
descriptor in the acknowledge cycle, and the taking unit does not take it
again. No ready signal therefore passes through logic from the output queue
to the walker, and ``step_ready`` only reaches the stepper's own registers.

Implementation
--------------

Each unit has its own multiplier (``vsc_setup_multiplier``) of two pipeline
stages. The first stage forms the partial products of the two signed
operands, with every sign term turned into an inverted bit and one constant
row, and reduces them in levels of 3:2 carry-save adders to a sum and a carry
vector, which it registers. The second stage adds the two vectors into the
product register. The walker's multiplier is 26 by 18 bits, so that DA and DE
up to 128 beams a voxel are positive operands, and it serves every plane and
row product in a fixed schedule. Its operands are selected by one-hot steps
decoded a cycle ahead. The walker registers the walk direction at the start
and adds the first voxel's index to the row base in step 28, so that the
command queue takes the row address without an adder. The setup has an
18 by 18 multiplier for the 15 products of a row, issued in slots 1 to 16 of
its 16-cycle period, and a 22 by 11 multiplier for the four products of the
shift to the first voxel. The seed tables are ``vsc_seed_table``.

The figures below come from Yosys (``synth``, then ``abc`` with the typical
library, as cells after mapping) and from OpenROAD on the slow-corner netlist
(1.08 V, 125 C) mapped the same way, at 10 ns with 0.3 ns of setup
uncertainty and a late derate of 5%, after buffering and before placement.
They are estimates for the flow, which synthesizes with its own settings.

================== ====== ===== ================ ===================
Unit               Cells  Flops Area (um2, typ)  Worst slack (slow)
================== ====== ===== ================ ===================
``vsc_row_walker`` 10,020 1,691 167,998          -1.30 ns
``vsc_row_setup``  8,230  1,163 127,560          1.01 ns
``vsc_stepper``    2,001  277   31,398           -0.24 ns
================== ====== ===== ================ ===================

Area-oriented mapping turns every adder into a ripple carry chain of about
0.18 ns a bit at the slow corner, so an add wider than about 32 bits takes
more than 6.5 ns on its own. The multiplier stages have at least 1.0 ns of
slack. The limiting paths are the walker's result stage (shift and 45-bit
add) and the stepper's stop test with its 44-bit accumulators. The spare
entry of the command queue adds 192 flops to the walker. The geometry takes
about 20,250 cells, of which 3,131 are flops, against the 5,000 to 7,000
planned for it.

Verification
------------

The geometry units are checked against ``lane_stream`` through the
top-level testbench, on the cases in ``tests/cases`` (Verification document).

The membership of every kept voxel (azimuth inside the lane's own range,
elevation inside the band, each voxel in one lane only) was also checked on
the model for 200 random boxes near the apex, with fans of 8 to 45 degrees
and pitches of 1/8 to 8. Without the format check 37 of them fail.

Model interface
---------------

``lane_stream(regs, own_lo, own_hi, window_base)`` yields the lane's issue
stream in order. ``regs`` holds X0, Y0, Z0, PITCH, NX, NY, NZ, KA, KE, QA, QE,
R0 and BASE as register integers (NX to NZ as counts), and ``own_lo`` and
``own_hi`` are Q6.4 integers. A voxel record has ``a`` (Q6.16), ``e``
(Q5.16), ``rho`` (Q8.16, limited), ``keep``, ``addr``, ``last``, ``i``, ``j``
and ``k``. A band-end record has ``band`` and ``mask``. The window base does
not change the stream. ``measure_errors(regs)`` returns the worst errors and
the coverage counts of the bound check, and ``reference_geometries()``
returns the registers of the four reference geometries (``sector``,
``cube``, ``apex`` and ``coarse``).
