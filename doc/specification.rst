Specification
=============

The volume scan converter (VSC) resamples one ultrasound volume onto a
Cartesian voxel grid for the 4D imaging path of a handheld SoC in IHP SG13G2.
A volume is 48 azimuth by 32 elevation beams of 192 log-compressed 8-bit range
samples, and the output grid is at most 256 voxels on a side. The top level
``vsc`` holds the clock-crossing FIFOs, the distributor, the merger, the
register port, the BIST sequencer and the beam-sum passthrough. It places four
copies (``u_lane0`` to ``u_lane3``) of one hardened partition ``vsc_lane``.
Each lane owns one azimuth quarter, holds a sliding window of the volume in
four ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` macros and produces one trilinearly
interpolated voxel per ``core_clk`` cycle.

The ports and registers are specified in the Interface document.

Geometry
--------

Beams are spaced uniformly in tangent. Azimuth beam a points along
tan(theta) = (a - 23.5) ta and elevation beam e along
tan(phi) = (e - 15.5) te. A point (x, y, z) with z > 0 therefore lies at
beam coordinates a = x / (z ta) + 23.5 and e = y / (z te) + 15.5 and at range
index rho = (sqrt(x^2 + y^2 + z^2) - r0) / dr. Lengths are counted in range
samples, so dr is 1. Voxel (i, j, k) is placed at x = x0 + i p, y = y0 + j p,
z = z0 + k p. The origin, the pitch p, the box size, 1 / ta, 1 / te, ta / p,
te / p, r0 and the output base address are registers. The bit-exact
arithmetic is specified in the Geometry document.

A voxel is inside the field of view when its fixed-point indices, as the
hardware computes them, satisfy 0 <= a < 47, 0 <= e < 31 and 0 <= rho < 191.
Only such voxels are written, and memory outside the field of view is left as
it was. The integer parts are clamped (a0 to 0..46, e0 to 0..30, rho0 to
0..190), so no read leaves the written part of the window.

The output is walked in rows along x. Along a row e is constant, a advances by
the constant p / (z ta) and the range follows r = sqrt(x^2 + c^2) with
c^2 = y^2 + z^2. Every plane starts with a reciprocal of z and every row with
a reciprocal square root of its range, each seeded from a table and refined by
one Newton step on a pipelined multiplier. The row setup starts one row every
16 cycles. Within the row the lane only adds, with third-order forward
differences, because second order leaves up to half a sample of range error
on long segments. Rows are ordered by elevation band, then z, then y. Band j
(0 to 30) holds the rows whose e lies in [j, j + 1) and reads slices j and
j + 1.

Inside the field of view the computed indices differ from double-precision
geometry by at most 1/4 sample in range and 1/32 beam in azimuth and
elevation. The bound applies to every voxel that lies at least the bound
inside the field of view, because a voxel nearer its edge can fall on either
side of it. The reference geometries and the model's check of the bound over
the whole field of view are in the Geometry document.

Lane ownership
~~~~~~~~~~~~~~

Lane q owns the voxels whose computed a lies in [B(q), B(q + 1)), with
B(0) = 0 and B(4) = 47, so its part of a row is one contiguous x range (its
segment). B(1) to B(3) are the BOUNDS register, and the first beam b(q) of
each lane's 14-beam window is the WINDOW register. Their reset values give
every lane its quarter of the 47 beam intervals and a guard beam on each side
(beams 12q - 1 to 12q + 12).

A setting is allowed when B(1) <= B(2) <= B(3) and every lane satisfies
b(q) <= floor(B(q)) and ceil(B(q + 1)) <= b(q) + 13. The reads of lane q then
stay inside beams b(q) to b(q) + 13. The converter does not check the rule,
and the output of a conversion with any other setting is not specified.

Each lane walks its own rows and waits only for its own window, so a lane with
short segments does not wait for the others within a band.

Window memory
-------------

A lane holds 4 elevation slices of 14 beams. Slice s lives in slot s mod 4,
and the beams are spread over the four macros by azimuth and elevation parity,
as the window map in the Lane document specifies. A 32-bit word holds four
range samples and overlaps the next word by one, so the four reads of one cycle
deliver all eight neighbours of a voxel. A window uses 896 of the 1,024 words
of a macro.

Port A of every macro reads for the interpolator and port B takes the
distributor's writes, both on ``core_clk``. The macro has no conflict
handling, so the following rule keeps reads and writes apart:

* A band starts only when both of its slices are complete in that lane, and a
  slot is marked complete together with the slice number that it holds.
* A band-end marker travels with the last read of the band and releases the
  band's first slot when it passes the read stage. Band 30 releases both of its
  slots.
* Every lane walks all 31 bands of a volume, empty ones included.
* The distributor writes slice s + 4 into a slot only after all four lanes
  have released that slot.

The rule is asserted in every testbench run by an immediate assertion in
``vsc_lane``, which fails the run on a window write into a slot that has been
filled and not yet released.

``A_DLY`` and ``B_DLY`` are tied high as the macro's datasheet requires. The
memory enables of both ports are low for at least one cycle before and after
every change of the BIST enable, as the datasheet also requires.

Volume start
~~~~~~~~~~~~

A conversion starts with CTRL.START. The top then copies the whole register
set into the lanes and the distributor, and a register written during a
conversion takes effect at the next start. The distributor holds beat 0 of
each volume (the beat with ``in_first``) at the head of the input FIFO until
that volume's start has loaded the window settings, so no slice is written
with the previous volume's windows. Memory BIST runs only while the converter
is idle, and a START during BIST is refused. BIST exit clears every slot flag,
and the input restarts at the next ``in_first``. The outcome of every pair of
requests that meet is listed in the Interface document, section Requests
that meet.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 50 16

   * - Level
     - Unit
     - Function
     - Clock
   * - ``vsc``
     - input FIFO
     - 64-bit beats and the first-beat flag, Gray-coded pointers
     - fabric to core
   * - ``vsc``
     - distributor
     - counts beats, beams and slices from ``in_first``, forms overlapped
       32-bit words and writes each beam into every lane whose window holds
       it, one word per cycle per lane
     - core
   * - ``vsc``
     - merger
     - packs each lane's voxels into 8-byte writes with strobe and address,
       round-robin arbitration, clock-crossing FIFO to the output port
     - core to fabric
   * - ``vsc``
     - register port
     - registers, status, interrupt, configuration copy to the lanes at start
     - fabric
   * - ``vsc``
     - BIST sequencer
     - March test of all 16 macros through both ports' BIST pins at speed
     - core
   * - ``vsc``
     - passthrough
     - two stages of the 256-bit beam-sum bus and its valid, no reset
     - fabric
   * - ``vsc_lane``
     - row walker and setup
     - band, z and row sequencing, slot flags, segment bounds, per-row setup
       running ahead through a queue of row descriptors
     - core
   * - ``vsc_lane``
     - voxel stepper
     - per-voxel recurrences by addition
     - core
   * - ``vsc_lane``
     - bank mapping
     - integer and fraction split, bank swap, word and byte selects
     - core
   * - ``vsc_lane``
     - window
     - four SRAM wrappers, write port, read data registers, BIST compare
     - core
   * - ``vsc_lane``
     - interpolator
     - corner weights, carry-save sum, one merge adder, rounding, saturation
     - core
   * - ``vsc_lane``
     - output queue
     - voxels and addresses to the merger under credit flow control
     - core

The lane pipeline runs row setup, step, bank address, SRAM read, read data
register, byte select and corner routing, interpolator and output queue. The
bank address is registered in the cycle before the read, and the read data is
registered at the macro pins with no logic in between. Nothing after the
stepper stalls. The stepper issues a voxel only when the output queue has
reserved a place for it, so every voxel in flight has a place even when the
merger stops returning credits. The cycle of every stage is given in the Lane
document, section Pipeline.

The interpolator forms the eight corner weights so that they sum to exactly
2^W (a weight of one takes W + 1 bits) and adds all the weighted samples in
carry-save form with a single vector-merge adder at the end, as in sections
III-B and III-C of "FIRGEN: A Computer-Aided Design System for High
Performance FIR Filter Integrated Circuits" (Jain, Yang and Yoshino). A
pipeline register sits in front of the merge adder, as in section III-C. The
exact rule is in the Lane document, section Interpolation. The weight width W
(``WEIGHT_BITS``) may be 6 to 10 and does not change throughput. It is set to
6, the value that brings the lane nearest its planned size (see Lane outline
below).

The distributor's write word fans out to four lane port groups a quarter of
the die height away. It is buffered as a tree with one branch for each pair of
facing lanes, following section III-E of the same paper.

Throughput
----------

Every lane produces one voxel per ``core_clk`` cycle while it has a segment to
walk, which gives the figures below.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Value
     - Derivation
   * - peak voxel rate
     - 400 Mvoxel/s
     - 4 lanes at 100 MHz
   * - 256-cube volumes at the peak rate
     - 23.8 per second
     - 400 M / 16,777,216
   * - output port capacity
     - 80 M writes/s
     - one 8-byte write per ``fabric_clk`` cycle
   * - output writes needed, segments of 16 voxels
     - 75 M writes/s
     - 4 lanes, 3 writes per 16 cycles
   * - input port capacity
     - 640 MB/s
     - 8 bytes at 80 MHz
   * - full input rate (refill)
     - 300 MB/s
     - 3 new samples per word write at 100 MHz, 47% of the port
   * - slice refill at full input rate
     - 3,072 cycles (30.7 us)
     - 48 beams of 64 words
   * - volume input at full input rate
     - 0.98 ms
     - 32 slices, 2.3% of a 256-cube volume at the peak rate

A segment of n voxels needs at most ceil((n + 7) / 8) writes on the output
port, because its first and last words can be partial. Segments of 16 voxels
or more therefore keep four lanes within 94% of the port.

The row setup runs ahead of the stepper and starts one row every 16 cycles,
and the row walker spends 30 + 4 R cycles on a plane that holds R rows of the
band. A plane with R rows of N voxels therefore takes max(R N, 16 R, 30 + 4 R)
cycles. Rows of at least 16 voxels follow each other without a bubble when
every plane holds at least three rows of the band (16 R >= 30 + 4 R) and the
next slice is in the window. With fewer rows a plane the walker's 30 + 4 R
cycles set the rate, and with segments shorter than 16 voxels the setup's 16
cycles a row do. Both happen near the apex and where a box covers only part
of a band, as the Geometry document gives it in section Timing and
throughput.

While a slice refills with ``in_valid`` held high, ``in_ready`` is low about
53% of the time, because the distributor places 3 samples per cycle against
6.4 delivered.

Whole-volume rate
~~~~~~~~~~~~~~~~~

The range limit and the box edges cut the outer quarters short, so the rate
over a whole volume depends on the box and on the ownership boundaries. The
model estimates it for the reference geometries, at the reset boundaries and
at boundaries balanced within the allowed settings, and the Reference model
document lists the results in section Throughput. Moving the boundaries
recovers most of the loss for the box that bounds the fan. A cube inside the
field of view cannot be balanced within 14-beam windows, because its near face
spans too few beams for the outer lanes. This is a known limit of ownership by
azimuth quarter.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 10 ns
     - lanes, SRAMs, distributor, merger core side, BIST sequencer
   * - ``fabric_clk``
     - 12.5 ns, asynchronous to ``core_clk``
     - input and output streams, register port, passthrough

Each domain has its own active-low reset, ``core_rst_n`` and
``fabric_rst_n``. A reset is asserted asynchronously and released through a
``vsc_reset_sync`` in every domain that it reaches. A reset of either domain
aborts the conversion and holds both clock-crossing FIFOs, the distributor,
the lanes, the merger and the BIST sequencer in reset. The register file follows
``fabric_rst_n`` alone, keeps its values through a core reset and answers
during it. The lanes keep no configuration between conversions, so a core
reset alone never leaves them on values that the registers no longer show.

A core reset is also synchronized into the fabric domain, at its assertion and
at its release. The fabric side closes the stream ports on ``fabric_clk``
edges and only then resets both halves of every crossing together, so neither
half runs against a half in reset. The converter logic outside the crossings
(distributor, merger, lanes, BIST sequencer and configuration copy) drives the
crossings' core halves while they still run, so a core reset alone reaches it
through a two-stage synchronizer and one more register. It enters reset just
after the third ``core_clk`` edge after ``core_rst_n`` falls, or the fourth if
the synchronizer resolves late, and its outputs into the crossings change only
on ``core_clk`` edges. A fabric reset takes it
into reset together with the crossings' core halves. The BIST sequencer's result is the core
half of such a crossing, since the register file samples it after the finish
pulse, so it resets with the crossings and keeps its value through a core
reset alone. A voxel write already offered on ``vox_`` is kept in a
fabric-domain register until it is accepted, so ``vox_valid`` is never
withdrawn and ``in_ready`` never glitches. No port accepts a transfer
while the logic behind it is in reset.

After any reset the distributor drops beats until the next ``in_first``. The
passthrough stages have no reset, so the beam-sum bus keeps its two-cycle
latency through any reset of the block. The outcome of each reset at every
port is listed in the Interface document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - 10 ns and 12.5 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 50 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``mbist``
     - 10 ns and 12.5 ns
     - ``scan_en`` = 0, ``test_mode`` = 0, macro BIST enable = 1

Every flop is scanned. A chain keeps to one clock domain, holds at most 2,000
flops and never ends on the first stage of a synchronizer. Each lane has three
chains on ``scan_in[2:0]`` and ``scan_out[2:0]``, because the lane holds about
4,500 flops (placement of the lane, in the run records) and two chains would
exceed 2,000 flops each. The top connects the twelve lane chains to
``scan_in[11:0]`` and ``scan_out[11:0]`` and stitches its own flops into six
chains on bits 17:12. In test mode the reset synchronizers pass the reset pin
straight through, so scan controls every reset.

Scan ports carry data only in ``shift``. In ``func`` and ``mbist``,
``scan_en`` is held at 0, so every flop captures its D input and the scan
input (SCD) is not selected. The scan cells' setup and hold checks on SCD
carry no condition on SCE, so sign-off still reports the paths from
``scan_in`` to the first flop of each chain in those modes, with the 4.0 ns
budget of both clocks, and the flow repairs them to that budget. The flat
timing across the hierarchy drops exactly those checks, at each SCD pin whose
SCE shows 0 under the mode's case analysis, and times them in ``shift``.
Paths between the flops of a chain are timed in every mode. ``scan_out``
follows the last flop of its chain, keeps the 4.0 ns budget in every mode and
is sampled only in ``shift``.

Every pipeline stage is clock gated through ``vsc_clock_gate``
(``sg13g2_slgcp_1``), whose test enable is high in test mode and during shift.
The passthrough data stages are gated too, while the two valid flops stay on
an ungated branch. SRAMs, clock gates and synchronizers appear only behind the
wrappers ``vsc_sram_2p``, ``vsc_clock_gate``, ``vsc_sync`` and
``vsc_reset_sync``.

Floorplan
---------

The die is a near-square rectangle (aspect at most 1.25). Two columns of lanes
sit either side of a north-south spine that holds all top-level logic.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Instance
     - Position
     - Orientation
   * - ``u_lane0``
     - north-west
     - R0, pins on the east edge
   * - ``u_lane1``
     - south-west
     - R0, pins on the east edge
   * - ``u_lane2``
     - north-east
     - MY (mirrored about the y axis), pins on the west edge
   * - ``u_lane3``
     - south-east
     - MY, pins on the west edge

A plain channel of at most 40 um separates the two lanes of a column at
mid-height. The west channel carries the input stream and the register port
from the west edge to the spine, and the east channel carries the voxel
output to the east edge. The beam-sum bus enters at the south end of the spine
and leaves at the north end. Clocks, resets and test ports enter at the south
end of the spine. Signals use Metal1 to Metal5 at both levels, and only Metal5
crosses an SRAM strip.

A lane has two SRAM strips, each of two macros side by side, along its north
and south edges. The north strip is R0 and the south strip MX, so the pins of
every macro face the logic channel between the strips. The lane's pins lie on
its spine-facing edge within the span of that channel, on Metal3 and Metal5.
The read data registers sit at the macro pins, and the interpolator and the
output queue sit at the spine end of the channel.

In the spine the input FIFO, distributor, merger, register port and BIST
sequencer sit at mid-height, between the lanes' port groups at about one and
three quarters of the height. The beam-sum bus runs north on Metal2 and Metal4
in a band kept free of cells and supply vias. Its first stage sits at
mid-height and its second at the north end, so each stage spans half the block
and the bus crosses in exactly two cycles.

Lane outline
~~~~~~~~~~~~

The width is set by the strips. Two macros of 685.49 um and a slot of about
10 um between them fill a core 1,380.96 um wide. The height follows from the
53% utilization, which is the standard-cell area (fill and decap excluded)
over the core less the four macro footprints. The keep-out bands in front of
the strips count in that area but hold no cells. Before synthesis the lane was
estimated as below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate before synthesis
   * - cell area, about 16,000 cells
     - 0.310 mm2
   * - clock tree and repair, 18%
     - 0.056 mm2
   * - area for cells at 53%
     - 0.690 mm2
   * - four macro footprints of 685.49 x 385.37 um
     - 1.057 mm2
   * - core height at 1,380.96 um wide
     - 1,265 um

Synthesis gives more than twice that cell area, so the outline is derived
again from the measured cells in the Floorplan document and fixed there at RTL
freeze. The same holds for the top's logic strips.

The planned sizes are corrected from the flow's synthesis (``make
synth-count``, units under 2,000 nand2 equivalents flattened). At
``WEIGHT_BITS`` = 8 the lane counted 35,813 logic cells, 4,526 flops and 2,221
buffers, and the top 15,859 logic cells, 5,906 flops and 971 buffers. Most of
the lane is geometry. The row walker and row setup take about 18,000 cells
with their three pipelined multipliers and about 2,500 flops. The weight width
is therefore set to 6, its smallest accepted value, which removes about 1,700
cells from the interpolator (trial synthesis in the Lane document). The planned
size becomes about 34,000 logic cells a lane and 16,000 for the top, within the
specification's synthesis ceilings of 48,000 and 42,000 logic cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a840199. From then on a change to ``rtl/`` needs
a reason from a report, a review finding or a failing test, and the outline
below joins the specification's targets.

The outline comes from the measured standard-cell area (fill and decap
excluded) of the frozen RTL. The lane's figure is from its routed second
build, with 34,616 logic cells and 4,916 flops at synthesis, repaired with the
sign-off margins (run record "Second lane build: frozen RTL with sign-off
margins"). The top's is the top after its clock tree and repair in the
495.84 um spine (run record "First top route: the spine overflows"). That top
has not been routed, so its routed area will be somewhat larger.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Lane
     - Top
   * - standard-cell area
     - 735,805 um2
     - 705,259 um2
   * - utilization target
     - 53%
     - 50%
   * - area for cells at the target
     - 1,388,311 um2
     - 1,410,518 um2
   * - outline of the builds so far
     - 1,390.56 x 1,806.84 um (51.5%)
     - spine 495.84 um (46.5%)
   * - outline at the target
     - 1,390.56 x 1,780.38 um (52.9%)
     - spine 472.80 um (49.9%)

The lane keeps its width, which the SRAM strips set, and its core becomes 469
rows of 3.78 um (1,772.82 um) high. The top keeps the 40 um channel and the
80.16 um bus band, and its spine is rounded so that both logic strips are a
whole number of sites. The die is then 3,253.92 um wide (two lanes and the
spine) and 3,600.66 um high (two lanes and the channel), 11.72 mm2.

Three changes were made to the RTL after the freeze. The BIST result resets
with the crossings' core half (``rtl/vsc_bist_sequencer.sv``), because the
register file samples it up to three ``fabric_clk`` cycles after the finish
pulse, and a core reset in that gap would record a failing test as a pass.
The check of the top's clock-domain crossings against the RTL found this. In
the row walker, the step flags that share an operand source are merged a
cycle ahead into one register for each source (``rtl/vsc_row_walker.sv``),
which leaves the walker's schedule unchanged. Before, a two-input OR of step
flags drove the 44 operand bits through three levels of fanout buffers, and
the lane's sign-off missed setup there by 0.791 ns. The converter's reset and
the lane reset pins assert on a ``core_clk`` edge, through a synchronizer of
``core_running`` (``rtl/vsc_reset_ctrl.sv``, commit d76a79e). Cleared between
edges at a core reset alone, they could make the output FIFO store a torn
word while its write half still ran (section Clocks, resets and modes). The
lane's RTL is unchanged by it.

The builds use the outline at the targets. The lane at 1,390.56 x 1,780.38 um
routes at 53.2% and meets setup and hold at sign-off, and the top's global
route at 472.80 um is recorded with it (run record "Outline at RTL freeze").
Two measures make the top fit. Tie cells are shared between up to 16 pins in
60 um bins, which brings its area back into the band. The input side of the spine
(``u_regs``, ``u_input_fifo``, ``u_distributor`` and ``u_bist_sequencer``) is
fenced north of the channels during global placement, which leaves the south
half to the merger. With shared ties alone the global route needed 60 overflow
iterations to reach no overflow, and the reroute of its antenna repair did not
end. With the fence it needed two (review findings T1 to T6).

Spine width
~~~~~~~~~~~

The spine must carry the vertical tracks that cross a horizontal cut between
mid-height and one pair of port groups. Metal2 and Metal4 run vertically at a
pitch of 0.48 um, which gives 4.17 tracks per um on the two layers.

.. list-table::
   :header-rows: 1
   :widths: 64 16

   * - Nets crossing the cut in one half of the spine
     - Count
   * - beam-sum bus and valid, in the band
     - 257
   * - ``cfg_``, shared by the two facing lanes
     - 257
   * - ``bist_`` inputs, shared by the two facing lanes
     - 30
   * - ``win_``, ``ctl_``, ``lvox_``, ``bist_fail``, scan and test of
       each lane (146 a lane)
     - 292
   * - total beside the band
     - 579

The band holds 257 nets, which need 129 tracks a layer, or at least 62 um. A
60 um band would hold only 250 tracks. The band is 80.16 um wide (167 tracks a
layer, 334 in all), so the bus takes 77% of its tracks.

Beside the band the lanes' 579 nets need at least 232 um of logic strip if
they are to take no more than 60% of the tracks, which leaves the rest to the
top's own logic and pin access. The logic strips are sized from the top's
measured cells at 50% utilization in the Floorplan document, and they must stay
wider than this bound. The top's utilization is measured over the spine less
the band.

Channels
~~~~~~~~

A 40 um channel has 95 horizontal tracks on each of Metal3 and Metal5 at a
pitch of 0.42 um, 190 in all. The west channel carries the 141 nets of the
input stream and the register port (74% of its tracks), and the east channel
the 103 nets of the voxel output (54%). The platform's default layer
adjustment would leave about 130 tracks for the west channel, so Metal3 and
Metal5 get lower adjustments (0.15 and 0.05) that leave 170. The channels
carry no supply metal on Metal3 or Metal5, and their pins are ordered as their
destinations in the spine.

Power grid
----------

A lane's grid is Metal1 followpins, Metal5 horizontal straps that also cross
the macros' Metal4 supply pins, and TopMetal1 vertical straps that are the
lane's supply pins. The top adds TopMetal2 over the whole die, with horizontal
straps at a pitch of 100 um or less that join the lanes' TopMetal1 at every
crossing and the spine's own grid, and vertical trunks that carry current from
the taps to the middle. Each rail has three trunks, over the middle of each
lane column and beside the bus band. Supply enters only at their ends, so each
rail has six taps on TopMetal2, three on the north edge and three on the
south. These taps are the only sources of the IR analysis.

TopMetal2 cannot hold both horizontal straps and vertical trunks of two rails
without shorts. The trunks stay whole, because they carry the current from the
taps to the middle. Each strap is cut where it meets a trunk of the other rail
and bridged on TopMetal1 under that trunk, and the lanes keep a corridor free
of their own TopMetal1 for the column trunks and their bridges. The drawn grid
and its widths are derived in the Power grid document.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Limit
     - Value
     - Load
   * - static drop, top level
     - 0.8% (9.6 mV)
     - peak-workload power
   * - static drop, lane
     - 0.8% (9.6 mV)
     - peak-workload power
   * - static drop, sum of both levels
     - 2.0% (24 mV)
     - 1.25 times peak-workload power
   * - DC current density, every strap and via
     - 70% of the LEF limit
     - 1.25 times peak-workload power

The drops are stated against the nominal 1.20 V. Drops of the two levels add,
and a static drop scales with the load, so 0.8% + 0.8% = 1.6% at peak becomes
1.25 x 1.6% = 2.0% at 1.25 times peak, which is the specification's limit per
rail. The ``signoff`` command checks each level at 0.8% on its own. The
project's summed check adds the worst drops of both levels, with the lanes'
TopMetal1 between crossings, and compares the sum with 2.0% at 1.25 times
peak.

The lanes' TopMetal1 straps lie in parallel with the top's trunks and carry
north-south current that neither level's analysis sees. The current density
check therefore solves one combined network of top and lane grids from the six
taps, with the lanes' currents placed at their cells.

Peak workload is the window of the testbench's sustained run from the start of
a band to the last word of the slice refill that follows it. In that window
all four lanes interpolate every cycle, the refill runs at full input rate and
the beam-sum bus carries random data. The run prints the window's bounds, and
the power analysis uses that window alone. A window inside one band would miss
the refill writes and understate the peak.

Timing budgets
--------------

Setup is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at
the slow and fast corners. Setup uncertainty is 3% of the period and hold
uncertainty 50 ps. The kit has no fast SRAM view at -40 C, so its -55 C view
stands in at the fast corner. The budgets of the ports are listed in the
Integration notes, and the split of each lane port's period between the lane
and the top in the Floorplan document.

The SRAM read is the tightest path in the lane. The macro's clock to output at
the slow corner lies between 7.41 ns and 7.71 ns over its Liberty table, and
the read data registers sit at its pins.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Read path, slow corner
     - Expected
     - Table worst
   * - clock to ``A_DOUT`` (clock slew, load)
     - 7.47 ns (0.2 ns, 5 fF)
     - 7.71 ns (0.6 ns, 64 fF)
   * - with 5% late derate
     - 7.84 ns
     - 8.10 ns
   * - register setup
     - 0.19 ns
     - 0.19 ns
   * - setup uncertainty
     - 0.30 ns
     - 0.30 ns
   * - required
     - 8.33 ns
     - 8.59 ns
   * - slack in 10 ns
     - 1.67 ns
     - 1.41 ns

No logic fits between the macro and its register, and the margin covers only
the wire and the clock tree's divergence between the macro and the register.
The macro inputs need up to 0.85 ns of hold at the slow corner and 0.34 ns at
the fast corner, so repair adds delay cells on the address and data paths,
which have a whole cycle of setup to spare.

Each stage of the beam-sum bus spans half the die height. The input run from
the south edge to the first stage has 12.5 - 6.9 - 0.375 = 5.2 ns less the
flop setup, and the run between the stages has a whole period less
uncertainty. The second stage sits at the north edge, so the output run is
short.

Verification and sign-off
-------------------------

This specification and the bit-exact reference model come before the RTL. The
self-checking top-level testbench is written from the specification by an
author other than the RTL's, and checks every voxel, address and strobe
against the model. The lane is tested where it stands, inside the top. Every
run asserts the slot rule.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - sustained run with ``in_valid`` held high, which prints
       ``FIGURE mvoxel_per_s`` over a steady window in which all four lanes
       have voxels, the rate of every band, the accepted input rate and the
       bounds of the peak-workload window. The goal is at least 400.
   * - ``short16``
     - segments of 16 voxels, with no bubble between rows
   * - ``back2back``
     - two or more volumes back to back, with windows moved between volumes
   * - ``faces``
     - voxels at all four faces of the field of view and at every lane
       boundary
   * - ``flat255``
     - a flat 255 volume at the worst fractions, no wrap
   * - ``moved``
     - a box bounding the field of view with moved ownership boundaries,
       printing the per-band rate
   * - ``stalls``
     - random gaps on ``in_valid`` and back-pressure on ``vox_ready``
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle after
       each reset ends, a core reset between two volumes with no register
       rewrite, then a full volume against the model
   * - ``bist``
     - BIST requested during a refill and in mid-band, a START during BIST,
       then a volume against the model
   * - ``passthrough``
     - random beam-sum traffic through resets of each domain, every beat out
       exactly two cycles later
   * - ``regs``
     - every register read and written, requests that meet on one address

The lane's own bench, ``tb/vsc_lane_ports_tb.sv``, drives one lane alone at
its ports, for what the top's BIST sequencer cannot reach: every macro word
written through one port and read through the other with the parity of the
address as the data background, a wrong expectation on each port, and a
window write in the first cycle after an asynchronous reset in BIST with
``core_clk`` stopped. It is an extra bench of the lane's sign-off, which counts
it for the mutants but not at a release.

Sign-off is the installed ``signoff`` command with the configurations
``signoff/vsc_lane.toml`` and ``signoff/vsc.toml``, in the modes ``func``,
``shift`` and ``mbist`` at the kit's slow, typical and fast corners. The lane
is signed off first and the top uses its views. The project's own checks
cover what the command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Check
   * - ``make ir-sum``
     - sum of both levels' worst static drops against 2.0% at 1.25 times peak
   * - ``make em-check``
     - current density of the combined grid against 70% of the LEF limit
   * - ``make floorplan-check``
     - the placed design and the flow's settings against the floorplan and
       scan targets (utilization, keep-outs, pin sides, macro orientation,
       chains, routing layers)
   * - ``make utilization``
     - utilization on the routed database, as defined above, within one
       point of the target either way: 52% to 54% in the lane and 49% to 51%
       in the top's logic region

A scan shift simulation through every chain, a four-state simulation in which
no control output is unknown after reset, and flat timing across the
hierarchy complete the project's own checks.
