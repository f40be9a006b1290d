Integration notes
=================

The converter is delivered as one hard block ``vsc`` of 3,253.92 x 3,600.66 um
that contains its four lane partitions and their sixteen SRAMs. It sits
between the beamformer to its south and the Doppler engine to its north, and
the Doppler engine's beam-sum bus passes through its spine. Its function,
ports and registers are specified in the Specification and the Interface
documents. This note gives what the chip needs to place, connect, time,
supply and test the block.

The files below come from run 17, a build in a clean clone from commit
2a07750 to 6ce6c8b as the commits landed (``runs/run17.rst``), at the outline
fixed at RTL freeze: the lane's ECO database with its antenna round, and the
top's third ECO round with its antenna round (flow variant ``eco3``). Both
sign-offs pass. Where a figure
below comes from an earlier run, the run is named.

Clocks
------

``core_clk`` (100 MHz) and ``fabric_clk`` (80 MHz) are asynchronous to each
other, and the block needs no phase relation between them. Both enter at the
south edge of the spine. The block builds its own clock trees, and its Liberty
views carry their insertion delay. In scan shift both run at 20 MHz, and
memory BIST runs at the functional frequencies.

Every port budget below is counted from the mean arrival of the port's clock
at the block's port registers, not from the clock pin. Chip integration must
therefore balance its clock against the block's insertion delay as the
Liberty view gives it.

The lanes' ``core_clk`` pins are driven earlier than the top's own registers
by the lanes' insertion delay, which the tree builder takes from the lane's
Liberty views (``min_clock_tree_path`` and ``max_clock_tree_path``, written
for each corner by ``make lane-views``). The views of run 13's lane at the
frozen outline give, from ``core_clk`` to the lane's registers on a rising
edge, 1.07 ns to 2.22 ns at the slow corner, 0.71 ns to 1.44 ns at the
typical corner and 0.51 ns to 1.01 ns at the fast corner (shortest and
longest path).

Ports and budgets
-----------------

A budget is the part of the period used outside the block, in each direction.
Every input is driven by an ``sg13g2_buf_2`` and every output is loaded with
20 fF, and a stream's budget applies to its ready signal as well.

.. list-table::
   :header-rows: 1
   :widths: 18 40 16 12 14

   * - Interface
     - Ports
     - Clock
     - Pins
     - Budget
   * - input stream
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_data[63:0]``
     - ``fabric_clk``
     - 67
     - 5.6 ns
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr[5:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``
     - ``fabric_clk``
     - 74
     - 6.25 ns
   * - voxel output
     - ``vox_valid``, ``vox_ready``, ``vox_addr[28:0]``,
       ``vox_data[63:0]``, ``vox_strb[7:0]``
     - ``fabric_clk``
     - 103
     - 5.0 ns
   * - beam-sum bus in
     - ``bsum_in_valid``, ``bsum_in_data[255:0]``
     - ``fabric_clk``
     - 257
     - 6.9 ns
   * - beam-sum bus out
     - ``bsum_out_valid``, ``bsum_out_data[255:0]``
     - ``fabric_clk``
     - 257
     - 6.9 ns
   * - scan
     - ``scan_in[17:0]``, ``scan_out[17:0]``
     - both
     - 36
     - 20 ns in shift, 4.0 ns otherwise
   * - resets
     - ``core_rst_n``, ``fabric_rst_n``
     - asynchronous
     - 2
     - 10 ns to the reset trees
   * - clocks
     - ``core_clk``, ``fabric_clk``
     -
     - 2
     - clock inputs
   * - test controls
     - ``scan_en``, ``test_mode``
     -
     - 2
     - static in every mode

The reset inputs are timed from the ideal clock edge with a maximum delay of
10 ns through the block's reset trees and no hold check, because each reset is
released through the block's own synchronizers. Inside the block the bound
is shared between the top and the lanes (Floorplan, Lane, Pins): 3.5 ns to
the lanes' ``core_rst_n`` pins and 6.5 ns through each lane's tree, with the
recovery time. ``scan_en`` and ``test_mode`` are held by case analysis in
every mode.

Beam-sum bus
------------

The 256-bit beam-sum bus and its valid pass from ``bsum_in_`` on the south
edge to ``bsum_out_`` on the north edge through two ``fabric_clk`` flop
stages. A beat that the block samples at a rising edge of ``fabric_clk``
leaves ``bsum_out_`` after the next edge, so the Doppler engine samples it
exactly two cycles after the block did. This holds in every cycle and through
any reset of the block, because the stages have no reset. There is no
back-pressure. The data stages are clock gated by the valid, so
``bsum_out_data`` holds the last beat while ``bsum_out_valid`` is low. Since
nothing is reset, ``bsum_out_valid`` is unknown after power-up until two
``fabric_clk`` edges have passed with a known ``bsum_in_valid``.

The first stage sits at mid-height beside the band and the second at the
north edge, so the beamformer's output and the Doppler engine's input each
get the 6.9 ns budget above. In scan shift the stages are part of the
``fabric_clk`` chains, and the bus carries no data while scan shifts.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. Each may be asserted
asynchronously at any time and for any length, alone or both together and in
any order. The block releases each through its own synchronizers, so the chip
needs no release timing. No port accepts a transfer while the logic behind it
is in reset. While ``test_mode`` is high the reset pins reach the flops
directly and are controlled by the tester.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port or function
     - ``core_rst_n`` alone
     - ``fabric_rst_n`` alone
   * - ``in_ready``
     - falls on the third or fourth ``fabric_clk`` edge after the
       assertion, beats accepted before are discarded
     - falls with the reset
   * - ``vox_``
     - a write already offered stays offered until taken, and words that
       have not reached the port register when ``in_ready`` falls are
       discarded
     - ``vox_valid`` falls with the reset, and an offered write is lost
   * - ``reg_``
     - answered as usual, every register keeps its value (ALIGN_ERROR
       aside, as the Interface document gives), BUSY and BIST_BUSY clear
       without DONE or BIST_DONE
     - every register, ``reg_ack``, ``reg_rdata`` and ``reg_irq`` return to
       their reset values
   * - conversion or BIST
     - aborted, and the next START needs no register rewrite
     - aborted, and the registers must be written before the next START
   * - ``bsum_``
     - unaffected
     - unaffected

After either reset the stream ports stay closed, and STATUS.CORE_RESET reads 1,
until at most 24 ``fabric_clk`` cycles after the later of the two resets is
released. START and BIST_RUN are refused while CORE_RESET reads 1, and the
input is dropped until the next ``in_first``. Both resets together act as the
union of the two columns. The full outcome at every port is given in the
Interface document, section Resets.

Scan
----

Every flop is scanned, and every chain keeps to one clock domain and holds at
most 2,000 flops. The block has 18 chains.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Ports
     - Chains
     - Clock
     - Length in run 17
   * - ``scan_in[3q + 2:3q]``, ``scan_out[3q + 2:3q]``
     - three in lane q (``u_lane0`` to ``u_lane3``)
     - ``core_clk``
     - 1,624 to 1,625 flops
   * - ``scan_in[13:12]``, ``scan_out[13:12]``
     - two of the top
     - ``fabric_clk``
     - 852 flops
   * - ``scan_in[17:14]``, ``scan_out[17:14]``
     - four of the top
     - ``core_clk``
     - 1,258 to 1,261 flops

The top's chains are stitched by placement after each build, so their
lengths and the split of bits 17:12 between the domains can change with the
build. The hand-off netlist is the reference for the chain order.

In shift, ``scan_en`` and ``test_mode`` are held high and both clocks run at
20 MHz (50 ns) in phase, so paths between the two domains are timed as
synchronous. ``test_mode`` opens every clock gate and hands the reset pins to
the flops. The longest chain takes 1,621 shift cycles, 81 us at 20 MHz.

Memory BIST
-----------

The BIST sequencer tests all sixteen SRAMs at speed through their BIST ports,
with March C- (ten operations a word) on every word, first through port A of
every macro and then through port B. It runs only while the converter is
idle.

1. Wait until STATUS reads BUSY, BIST_BUSY and CORE_RESET as 0.
2. To be interrupted at the end, set IRQ_ENABLE bit 1.
3. Write CTRL (0x00) with bit 1 (BIST_RUN) alone. With START in the same
   write, or while the converter is not idle, the test is refused and
   STATUS.BIST_REFUSED is set.
4. STATUS.BIST_BUSY reads 1 while the test runs. The sequencer takes 20,508
   ``core_clk`` cycles (205 us at 100 MHz) from its start to its finish,
   20,480 of them for the march, besides the synchronization in each
   direction.
5. At the end BIST_BUSY clears and BIST_DONE is set, and BIST_PASS reads 1
   when no read miscompared. IRQ_STATUS bit 1 is set, and ``reg_irq`` rises
   when it is enabled. Writing 1 to IRQ_STATUS bit 1 clears it.
6. Read BIST_FAIL (0x04) for the failing ports: bit 2 m + p is set when
   macro m = 4 x lane + bank failed on port p (0 for A, 1 for B).

BIST_FAIL keeps its value until the next test ends or the fabric domain is
reset. A reset of either domain during the test aborts it without
BIST_DONE. After the test every window slot is empty, and the input restarts
at the next ``in_first``. The ``mbist`` constraints time this mode with the
macros' BIST enable held at 1.

Placement
---------

Two lane columns of 1,390.56 um stand either side of a spine of 472.80 um. In
each column two lanes of 1,780.38 um are separated by a plain channel of
39.9 um at mid-height (y = 1,780.38 to 1,820.28). The spine holds the top's
logic in two strips of 196.32 um either side of the 80.16 um band of the
beam-sum bus (x = 1,586.88 to 1,667.04).

Pins
~~~~

Every signal pin is 0.2 um wide and 1.0 um deep, and each position along an
edge takes one pin on each of the edge's two layers. The exact positions are
in the LEF. The order of the channel pins follows each build's placement, and
the side of each of ``scan_in[17:12]`` and ``scan_out[17:12]`` follows its
chain's end flop, so the LEF of each hand-off is the reference for the chip's
routes to them.

.. list-table::
   :header-rows: 1
   :widths: 26 10 30 16 9 9

   * - Group
     - Edge
     - Span
     - Layers
     - Pitch
     - Pins
   * - ``reg_``, ``in_`` (order by destination)
     - west
     - west channel, y = 1,780.38 to 1,820.28
     - Metal3, Metal5
     - 0.42
     - 141
   * - ``vox_``
     - east
     - east channel, y = 1,780.38 to 1,820.28
     - Metal3, Metal5
     - 0.42
     - 103
   * - ``bsum_in_``
     - south
     - band, x = 1,586.88 to 1,667.04
     - Metal2, Metal4
     - 0.48
     - 257
   * - ``bsum_out_``
     - north
     - band, x = 1,586.88 to 1,667.04
     - Metal2, Metal4
     - 0.48
     - 257
   * - ``scan_in[5:0]``, ``scan_out[5:0]``, and of bits 17:12 those whose end flop is west of the band
     - south
     - west strip, x = 1,390.56 to 1,488.72
     - Metal2, Metal4
     - 1.92
     - 12 to 24
   * - clocks, resets, ``scan_en``, ``test_mode``
     - south
     - west strip, x = 1,488.72 to 1,586.88
     - Metal2, Metal4
     - 4.80
     - 6
   * - ``scan_in[11:6]``, ``scan_out[11:6]``, and the rest of bits 17:12
     - south
     - east strip, x = 1,667.04 to 1,863.36
     - Metal2, Metal4
     - 1.92
     - 12 to 24

Keep-outs
~~~~~~~~~

The block uses Metal1 to Metal5 for signals, TopMetal1 for the grids of the
lanes and the spine, and TopMetal2 over the whole die. Its LEF obstructs
every layer from Metal1 to TopMetal2 over the whole outline, so no chip wire
can cross it. The ``VSS`` followpin at y = 0 and its via stacks reach 0.63 um
below the south edge, and the LEF obstruction includes that strip, so the
chip must keep its own metal out of it.

Supply
------

Supply enters the block only from the chip's TopMetal2 straps, at six taps per
rail. The taps are the last 14 um of the block's three 40 um TopMetal2 trunks
of each rail, three on the north edge and three on the south. The grid behind
them is described in the Power grid document.

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - Rail
     - Trunk
     - South tap (x, y)
     - North tap (x, y)
   * - ``VDD``
     - west column
     - 650.28 to 690.28, 0 to 14
     - 650.28 to 690.28, 3,586.66 to 3,600.66
   * - ``VDD``
     - spine
     - 1,526.88 to 1,566.88, 0 to 14
     - 1,526.88 to 1,566.88, 3,586.66 to 3,600.66
   * - ``VDD``
     - east column
     - 2,513.64 to 2,553.64, 0 to 14
     - 2,513.64 to 2,553.64, 3,586.66 to 3,600.66
   * - ``VSS``
     - west column
     - 700.28 to 740.28, 0 to 14
     - 700.28 to 740.28, 3,586.66 to 3,600.66
   * - ``VSS``
     - spine
     - 1,687.04 to 1,727.04, 0 to 14
     - 1,687.04 to 1,727.04, 3,586.66 to 3,600.66
   * - ``VSS``
     - east column
     - 2,563.64 to 2,603.64, 0 to 14
     - 2,563.64 to 2,603.64, 3,586.66 to 3,600.66

The chip must bring one TopMetal2 strap of the tap's rail to each of the
twelve taps, meeting it at the block edge across its full 40 um. The two taps
of a column pair are 10 um apart, so the chip's straps must not widen towards
each other there, since wide TopMetal2 lines need 5 um of space. The block's
IR and current-density analyses feed the grid at these taps alone.

The LEF also lists 2 um pin shapes of both rails at the east and west ends of
every horizontal TopMetal2 strap. They are the ends of the block's straps,
and the chip must not supply the block through them.

The block's static drop budget is 2.0% per rail at 1.25 times its
peak-workload power, summed over the lane and the top and measured from the
taps. The chip's own drop up to the taps is outside this budget. The block's
current density is held to 70% of the technology LEF's DC limit at the same
load, inside the block only. In run 17 the peak window drew 240.3 mW at the
top, about 200 mA per rail at 1.20 V and 250 mA at 1.25 times peak, an
estimate on typical-corner power in which the SRAMs' share comes from their
Liberty models.

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff``, with one
folder for each level (``LEVEL`` is ``vsc_lane`` or ``vsc``). It reads both
levels' sign-off folders (``build/signoff/vsc_lane`` and
``build/signoff/vsc``), so it runs after both sign-off runs. Both levels'
files come from their ECO databases (flow variant ``eco`` of the lane and
``eco2`` of the top).

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - File
     - Content
     - Built by
   * - ``LEVEL/LEVEL.gds``
     - layout, the top with the lanes and SRAM macros merged
     - ``make lane-eco``, ``make top-eco3``
   * - ``LEVEL/LEVEL.lef``
     - abstract with pins, supply pins and obstructions
     - ``make lane-views``, ``make top-views``
   * - ``LEVEL/LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model at each corner, written from the functional constraints
       in a session of its own
     - ``make lane-views``, ``make top-views``
   * - ``LEVEL/LEVEL.v``
     - netlist after routing, with the scan chains
     - ``make lane-eco``, ``make top-eco3``
   * - ``LEVEL/LEVEL_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - parasitics at each corner, the top's with the lanes as abstracts
     - ``make lane-signoff``, ``make top-signoff``
   * - ``LEVEL/LEVEL_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - constraints of each mode
     - ``constraints/``, copied by ``make handoff``
   * - ``LEVEL/LEVEL_grid.txt``
     - taps, pins, straps, trunks, bridges and via arrays by net, layer,
       width, position and pitch
     - ``make handoff`` (``scripts/grid_table.tcl``)
   * - ``LEVEL/ir/VDD.log``, ``VSS.log``
     - solver reports of each rail at peak power
     - ``make lane-signoff``, ``make top-signoff``
   * - ``LEVEL/ir/VDD.voltage.csv``, ``VSS.voltage.csv``
     - voltage at every cell supply pin at peak power
     - ``make lane-signoff``, ``make top-signoff``
   * - ``LEVEL/ir/VDD.current.csv``, ``VSS.current.csv``
     - current in every grid segment and via at peak power
     - ``make lane-signoff``, ``make top-signoff``
   * - ``ir_sum.txt``
     - worst drop of each rail at each level at peak, and their sum at 1.25
       times peak against 2.0%
     - ``make handoff`` (``scripts/ir_sum.py``)
   * - ``em_check.txt``
     - current density of every strap and via of both rails at both levels at
       1.25 times peak against 70% of the DC limit
     - ``make handoff`` (``scripts/em_check.py``)

A static drop scales with the load, so each level's drop at 1.25 times peak
is 1.25 times the figure in its solver report, and ``ir_sum.txt`` gives the
sum of both levels at that load.

The following views are estimates:

* the top's Liberty views, which time the lanes by the lanes' own Liberty
  abstracts,
* the fast Liberty views of both levels, in which the SRAM's -55 C view
  stands in for -40 C, since the kit has none at -40 C,
* the IR and current-density reports, which rest on typical-corner power with
  the SRAM's typical view, and at the top on the lanes' abstracts, whose
  current is drawn at the middle of every TopMetal1 pin.

The constraints read ``at_mean_arrival`` from the sign-off command's
``/opt/signoff/sdc.tcl``, which sets each port's delay against the mean
arrival of its clock at the port registers. A chip flow without that
installation must replace those two lines with the clock and the block's
insertion delay. The databases behind these views passed sign-off in run 17
(SIGNOFF PASS at both levels, in runs that renewed the record), and every
one of the project's own checks passes on them (``runs/run17.rst``); at the
release bars the lane's mutant score fails.
