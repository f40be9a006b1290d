Verification
============

The project's own checks cover what the ``signoff`` command does not measure.

Four-state reset simulation
---------------------------

The RTL of ``vsc`` is simulated in four-state logic with Icarus Verilog
(``-g2012``), together with the kit's functional model of
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` and the kit's standard-cell models, which
supply the clock gate. Nothing is initialized, so every flop and memory word
starts unknown. The testbench ``tb/four_state_tb.sv`` asserts both resets,
releases ``fabric_rst_n`` and then ``core_rst_n`` three ``core_clk`` cycles
later, both away from the clock edges, and runs for about 180 ``fabric_clk``
cycles after the release. The inputs are held as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Value
   * - ``in_valid``, ``reg_req``, ``scan_en``, ``test_mode``
     - 0 (``reg_req`` is 1 during the register reads)
   * - ``vox_ready``
     - 1
   * - ``bsum_in_valid``
     - unknown until the resets are asserted, 0 from then on
   * - ``core_rst_n``, ``fabric_rst_n``
     - unknown for the first nanosecond, then 0 until released
   * - ``in_first``, ``in_data``, ``reg_wdata``, ``bsum_in_data``,
       ``scan_in``, and ``reg_we`` and ``reg_addr`` outside a request
     - unknown throughout

From the fourth ``fabric_clk`` cycle of the reset to the end of the run,
``in_ready``, ``reg_ack``, ``reg_irq`` and ``vox_valid`` are sampled at every
falling edge of ``fabric_clk`` and must be 0 or 1. The passthrough stages
have no reset, so ``bsum_out_valid`` becomes known two ``fabric_clk`` cycles
after ``bsum_in_valid`` does. It is checked from the second rising edge after
``bsum_in_valid`` is driven to 0. It must also still be unknown before the
first clock edge, which shows that the simulation really starts from unknown
state.

STATUS is read in the first ``fabric_clk`` cycle after ``fabric_rst_n`` is
released, while the core side is still in reset. After 64 more cycles STATUS
and every other readable register (0x02 to 0x04 and 0x08 to 0x14) are read
once. Each read must be acknowledged within 32 cycles, and ``reg_rdata`` must
be fully known in the cycle of ``reg_ack``.

The check runs from the repository root in about two seconds::

   scripts/four_state.sh [RTL directory]

The RTL directory defaults to ``rtl``, and the file list is taken from
``design.json``. Scratch files go to ``build/ownchecks/four_state``. The check
passes when the last line is ``FOUR-STATE PASS`` and the exit status is 0.
Otherwise it prints each unknown sample or read (the first 20) and
``FOUR-STATE FAIL`` and exits with 1. A compile error fails the check, and so
does any compiler message other than the two that Icarus gives for this
design, which are harmless at zero delay: the ignored ``ifnone`` paths of the
cell models and an ``always_comb`` made sensitive to a whole vector.

Note that an ``if`` or ``case`` on an unknown value takes one branch in RTL
simulation, so an unknown that reaches only a condition can be hidden here.
The gate-level runs of the sign-off command, which start the netlists
from random states, explore that case.

Crossing inputs at a core reset
-------------------------------

The core halves of the clock crossings keep running after ``core_rst_n``
falls, until the fabric side has closed the ports and reset both halves
(Specification, Clocks, resets and modes). Their inputs must therefore change
only on ``core_clk`` edges while those halves are out of reset. A change
between edges can store a torn word or pointer, which a zero-delay simulation
cannot show, so the check watches for the change itself. The monitor
``tb/crossing_monitor.sv`` is bound into the testbench and watches these
inputs while ``core_link_rst_n`` is high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Crossing half
     - Inputs watched
   * - output FIFO write half
     - ``write_valid``, ``write_claim``, ``write_addr``, ``write_strb``,
       ``write_data``
   * - input FIFO read half
     - ``head_pop``
   * - sources of the done, BIST done and alignment pulse synchronizers
     - ``src_pulse``
   * - BIST result register
     - ``fail_seen``, and ``state`` and ``wait_count``, whose decode enables
       it

A change that does not fall in the time step of a rising edge of
``core_clk`` fails the run, unless ``core_link_rst_n`` has fallen by 1 ps
later. The testbench runs ``+test=resets`` with ``+reset_on_write``, which
drops the first core reset 3.3 ns after a ``core_clk`` edge at which the
merger writes a word into the output FIFO, and ``+test=bist``, which resets
the core during a memory test. The monitor reaches inside the design, which
the sign-off command's bench must not do, so it stays out of that bench.

The check runs from the repository root::

   scripts/crossing_check.sh [RTL directory]

It builds the testbench and the monitor with Verilator, with the kit's SRAM
model and the clock gate model ``tb/sg13g2_slgcp_1.v``, in
``build/ownchecks/crossing``. Each run passes when its last line is
``BENCH PASS`` and the monitor has counted at least one change. The check
then prints ``CROSSING-CHECK PASS`` and exits with 0, and otherwise prints
each failing run and ``CROSSING-CHECK FAIL`` and exits with 1. A build error
fails it too. The check fails on the RTL from before the converter's reset
was taken through a synchronizer (``runs/reset_crossing.rst``).

Scan shift simulation
---------------------

The scan shift simulation works on the netlist of a level after the flow has
stitched its chains. Its arguments are the netlist or OpenROAD database of the
level and the name of its top module. At the top level the netlists or
databases of the hardened lane follow, because the top's netlist holds the
lanes as cells. OpenROAD writes the netlist of a database into the scratch
directory ``build/ownchecks/scan_shift/TOP``::

   python3 scripts/scan_shift.py build/vsc_lane/results/ihp-sg13g2/vsc_lane/base/3_place.odb vsc_lane
   python3 scripts/scan_shift.py TOP_DATABASE vsc LANE_DATABASE

The script first traces every chain in the netlist, from ``scan_in[i]``
through buffers, delay cells, inverters, scan flops (from ``SCD`` to ``Q``)
and the chains of hardened blocks, to a scan output. It also counts every flop
of the level, the lanes' flops included.

The netlist is then simulated with Icarus Verilog and the kit's cell and SRAM
models. The testbench ``tb/scan_shift_tb.sv`` drives every clock with one
50 ns clock, holds ``scan_en``, ``test_mode`` and every reset pin high and
every other input low, and leaves every flop unknown at the start. The kit's
flop models have no clock-to-output delay, so a flop behind a clock gate or a
clock-tree buffer can take its neighbour's new value in the same time step.
The script therefore simulates a copy of the cell models with 100 ps on every
flop and latch output, written to the scratch directory.

Each chain gets its own pseudo-random bit stream from the first cycle. The
length of a chain is the number of shift cycles until its ``scan_out`` bit is
first known. From then on every bit must equal the bit shifted in that many
cycles earlier. The shift continues until every chain has shown a known bit
and twice the longest length plus 64 cycles have passed. If a chain shows no
known bit within the level's flop count plus 64 cycles, it fails.

The check passes, with ``SCAN-SHIFT PASS`` as the last line and exit status
0, when all of the following hold:

* every chain shows a known bit, and no mismatch or unknown bit after it,
* every simulated length equals the chain's flop count in the netlist,
* every chain in the netlist ends at its own ``scan_out`` bit without an
  inversion,
* no chain holds more than the specification's 2,000 flops,
* the chains together hold every flop of the level.

Otherwise it lists each failure and prints ``SCAN-SHIFT FAIL``, with exit
status 1. For each chain it prints the simulated length, the length in the
netlist, the number of bits compared, and the mismatches and unknown bits. The
simulation of a lane netlist of about 53,000 cells and 4,520 flops takes
three to six minutes, and the whole top is expected to take about five times
as long.

Checks on the routed levels
---------------------------

Five more scripts cover what the sign-off command leaves to the project. Each
prints ``NAME PASS`` or ``NAME FAIL: reason`` as its last line, exits with 1
on a failure, and fails when a file, report section or figure that it needs
is missing. Each was seen to fail on the bad inputs in ``tests/cases/ownchecks``.
The antenna check exits with 2 where it cannot run (no layout, a kit deck
that did not take each of its changes once, a KLayout run that failed, or a
report it cannot read), so that ``make antenna-cases`` tells a gate over the
limit from a run that did not happen.

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - Check
     - What it measures
     - Passes when
   * - ``make flat-timing``
     - Both final netlists from the sign-off runs linked as one design, each
       lane's SPEF read by instance path and the top's SPEF, every mode's
       top SDC with propagated clocks and 5% OCV, one mode and corner a
       session (``scripts/flat_timing.sh``)
     - setup and hold slack at least 0 in every mode at every corner, and
       every loaded net annotated
   * - ``make utilization``
     - Lane: standard cells (fill and decap excluded) over the core less the
       SRAM footprints. Top: standard cells over the spine less the bus band.
       Also the plain channels between the lanes of a column
       (``scripts/utilization.tcl``)
     - lane from 52% to 54%, top from 49% to 51%, channels at most 40 um
   * - ``make ir-sum``
     - The static drop that sign-off's ir check reports for each rail of
       both levels, summed and scaled to 1.25 times peak
       (``scripts/ir_sum.py``)
     - at most 2% of the supply on each rail
   * - ``make em-check``
     - Current in every strap, rail and via from sign-off's
       ``ir/NET.current.csv`` of both levels, scaled to 1.25 times peak,
       against the technology LEF's ``DCCURRENTDENSITY`` for its layer
       (width from the layout) or cut (``scripts/em_check.py``)
     - every segment and via at most 70% of its limit

   * - ``make antenna-strict``
     - Antenna ratios of each level's final GDS, with the metal and gates
       inside the macros (the SRAMs in the lane, the lanes in the top), by the kit's antenna deck with three changes:
       at each layer a gate's metal counts while no diffusion above 0.16 um2
       is joined to it by the metal up to that layer, and the cumulative sum
       of those layers is compared with the ratio without a diode (200) for
       every gate (``scripts/antenna_strict.sh``, which writes the changed
       deck to ``build/antenna/LEVEL/strict.drc``, and
       ``scripts/antenna_report.py``)
     - no gate over the limit on any layer or via

The utilization band is the target with one point either side of it, so
both a denser layout and an outline left too large fail.

Static drop and current scale linearly with the load current, so the scripts
multiply the sign-off figures by 1.25. The two levels are analysed apart. The
lane is fed at its TopMetal1 pins as ideal sources, and the top draws each
lane's whole current at the middle of each of its pin shapes. The sum of the
two worst drops can therefore only overstate the drop at a point, and the
current in the lane's TopMetal1 pins is lumped at their middle rather than
spread along them.

Known gaps
----------

The testbench cannot plant a memory fault, since the SRAM model is the kit's
and the gate-level runs leave no hierarchy to force. The BIST result and its
crossing into the register file therefore carry only zeros in simulation, and
the reset of the result with the crossings' core half is shown by the
structure of the RTL, not by a test.

No assertion checks that the Gray pointers of the two clock-crossing FIFOs
change by at most one bit at a clock edge. The sign-off command checks their
synchronizers' structure only, and the FIFO tests check the data that comes
out.
