Integration notes
=================

The converter is delivered as one hard block ``vsc`` that contains its four
lane partitions. It sits between the beamformer to its south and the Doppler
engine to its north, and the Doppler engine's beam-sum bus passes through its
spine. The ports and registers are specified in ``doc/interface.rst``, and the
design in ``doc/specification.rst``.

Clocks
------

``core_clk`` (100 MHz) and ``fabric_clk`` (80 MHz) are asynchronous to each
other, and the block needs no phase relation between them. Both enter at the
south end of the spine. In scan shift both run at 20 MHz, and memory BIST runs
at the functional frequencies. The block builds its own clock trees, and its
Liberty view carries their insertion delay.

Every port budget below is counted from the mean arrival of the port's clock
at the block's port registers. Chip integration must therefore balance the
chip's clock against the block's insertion delay from the Liberty view, not
against the clock pin.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. Each may be asserted
asynchronously at any time and for any length, either alone or both together,
and in any order. The block releases each reset through its own synchronizers,
so the chip needs no release timing. While ``test_mode`` is high the reset pins
reach the flops directly and are controlled by the tester. What each reset alone
does at every port is listed in ``doc/interface.rst``, section Resets. The
beam-sum bus is not affected by either reset.

Port budgets
------------

A budget is the part of the period used outside the block. Every input is
driven by an ``sg13g2_buf_2`` and every output loaded with 20 fF in the block's
constraints, and a stream's budget applies to its ready signal as well.

.. list-table::
   :header-rows: 1
   :widths: 22 40 10 12 16

   * - Group
     - Ports
     - Edge
     - Clock
     - Budget in and out
   * - input stream
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_data``
     - west
     - fabric
     - 5.6 ns
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``reg_irq``
     - west
     - fabric
     - 6.25 ns
   * - voxel output
     - ``vox_valid``, ``vox_ready``, ``vox_addr``, ``vox_data``,
       ``vox_strb``
     - east
     - fabric
     - 5.0 ns
   * - beam-sum bus in
     - ``bsum_in_valid``, ``bsum_in_data``
     - south
     - fabric
     - 6.9 ns
   * - beam-sum bus out
     - ``bsum_out_valid``, ``bsum_out_data``
     - north
     - fabric
     - 6.9 ns
   * - scan
     - ``scan_in``, ``scan_out``
     - south
     - both, shift mode
     - 20 ns
   * - clocks, resets, test
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
       ``scan_en``, ``test_mode``
     - south
     -
     - asynchronous or static

Floorplan position
------------------

The block is a near-square rectangle with its lanes in two columns either side
of a north-south spine. Its outline and pin positions are given in
``doc/floorplan.rst``. The input stream and the register port enter the west
edge at mid-height, and the voxel output leaves the east edge at mid-height,
each through the channel between the two lanes of a column. The beam-sum bus,
the clocks, the resets and the test ports use the part of the south and north
edges that lies within the spine.

The block uses Metal1 to Metal5 for signals, TopMetal1 for the grids of the
lanes and the spine, and TopMetal2 over the whole die. No chip-level signal
can be routed across it.

Beam-sum bus
------------

The 256-bit beam-sum bus and its valid pass from ``bsum_in_`` on the south
edge to ``bsum_out_`` on the north edge through two ``fabric_clk`` flop
stages. A beat presented in cycle n appears at the outputs in cycle n + 2,
exactly, in every cycle and through any reset of the block, because the stages
have no reset. There is no back-pressure. The first stage sits at mid-height
and the second at the north edge, so the beamformer's output and the Doppler
engine's input each get the 6.9 ns budget above. In scan shift the stages are
part of the fabric-domain chains, so the bus carries no data while scan shifts.

Supply taps
-----------

Supply enters the block only from the chip's TopMetal2 straps, at six taps per
rail. They are the ends of the block's three TopMetal2 trunks of each rail,
which run over the middle of each lane column and beside the bus band in the
spine, so three taps of a rail lie on the north edge and three on the south.
Their coordinates are given in ``doc/power_grid.rst``, section Taps, and are
part of the tap and grid description handed over.

The block's static drop budget is 2.0% per rail at 1.25 times its
peak-workload power, measured from the taps. The chip's own drop up to the
taps is outside this budget and must be added by chip integration. The block's
current density is checked against 70% of the technology LEF's DC limit at the
same load, inside the block only.

Views handed over
-----------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Content
   * - databases
     - signed-off OpenROAD databases of ``vsc_lane`` and ``vsc``
   * - GDS
     - layout of ``vsc`` with the lane partitions and the SRAM macros merged
   * - LEF
     - abstract of ``vsc`` with its pins, obstructions and supply pins
   * - Liberty
     - timing model of ``vsc`` at the slow, typical and fast corners
   * - netlist
     - Verilog netlists of ``vsc`` and ``vsc_lane`` after routing
   * - SPEF
     - parasitics of both levels at every corner
   * - SDC
     - constraints of each mode (``func``, ``shift``, ``mbist``)
   * - tap and grid description
     - tap coordinates, layers and widths, strap pitches of both levels
   * - IR and EM reports
     - static drop and current density of both rails at 1.25 times peak

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL``
(GDS, LEF, netlist, SPEF, one Liberty file for each corner written in a
session of its own, and the SDC of each mode). The tap and grid description is
``doc/power_grid.rst``, and the IR and current-density figures are those of
``make ir-sum`` and ``make em-check``. No view of this list has been signed
off yet.
