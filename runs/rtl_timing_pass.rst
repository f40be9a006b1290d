RTL timing pass after the first placements
==========================================

Both first placements missed the slow corner by more than 3 ns, so the long
paths were fixed in the RTL before any further flow work. Each change was held
to the same results: the row walker against the model's issue stream on seven
geometries for all four lanes, the top units against their Yosys reading in a
cycle-by-cycle comparison under random stimulus, and both against the full
bench.

Lane
----

Synthesis first flattened every module under 2,000 nand2 equivalents
(``SYNTH_MINIMUM_KEEP_SIZE``), which took the lane from 45,268 to 35,813 logic
cells at ``WEIGHT_BITS`` = 8. The placement of that netlist, with three scan
chains, still failed in the walker::

    worst slack max -2.80
    tns max -312.59
    u_row_walker/middle[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.33   12.13   -2.80 (VIOLATED)

and passed the floorplan and scan check with chains of 1,497 flops and a
utilization of 43.4%.

The walker's bound correction then took its operands from the next step and
registered them a step early, computed its outcomes in parallel and selected
them with a one-hot and-or. Its cycle counts and results did not change. The
next placement::

    worst slack max -1.48
    tns max -47.43

left 54 failing endpoints, all in the walker's multiplier, where the operand
select ends in one small gate driving 0.16 pF. Registering the multiplier
operands a step earlier would remove it but changes the issue schedule, and
was not done.

Top
---

The merger now registers its room signal and keeps a spare word in each lane
packer, holds each lane's granted word in its own register behind the
arbiter, and the clock-crossing FIFOs select their read word by a one-hot copy
of the read pointer. The distributor's byte muxes no longer depend on the
accept signal. About 800 flops were added.

========================= ============ ============ ===================
Placement                 WNS (ns)     TNS (ns)     failing endpoints
========================= ============ ============ ===================
before                    -4.77        -1,237.2     934 of 9,592
first change              -1.83        -41.3        49
final                     -1.45        -2.11        2 of 11,248
========================= ============ ============ ===================

The two endpoints left are the lanes' reset pins, driven from the reset
controller in the middle of the spine through a mux and a chain of buffers.
Every endpoint in the merger, the distributor and the FIFOs meets timing.

The reset controller then gave each lane its own copy of the release
register (same input, clock and asynchronous reset as the shared one, kept
apart in synthesis), so each lane's reset pin is a net of its own. Every lane
leaves reset in the same cycle as before. The next placement::

    u_lane0 reset pin   -1.449 ns  ->  +2.234 ns
    u_lane1 reset pin   -0.657 ns  ->  +3.467 ns
    core_clk WNS -0.218 ns, TNS -0.87 ns

left five endpoints in the first merger lane's packer (``pack_addr``), which
had passed in the placement before, behind long chains of small buffers.

The same pass found that the top's synthesis cannot use a minimum keep size,
because the lane black box has no cost (``Missing cost information on
instanced blackbox vsc_lane``), so the top keeps every module.

Lane, second pass
-----------------

The CI placement at bfaed56 still failed in the walker, now from the phase
register through the decode that steers the multiplier operands::

    u_row_walker/phase[2]$_DFFE_PN0P_/CLK -> ... fanout3139 ... fanout3033
      -> u_row_walker/u_multiplier/sum_row[19]$_DFF_PN0_/D   -2.050 (VIOLATED)

The phase flags that steer the 44 operand bits now come from registers
loaded with the decode of the next state, and the walker's multiplier keeps
its register after three of its six carry-save levels instead of after the
whole tree (``EARLY_LEVELS``), with the same two-cycle latency. A short
Icarus run compared the product with a*b over 20,000 random and corner
operands for both register positions and found no mismatch. Each cut showed
the next path, and the two after it were fixed the same way:

=============================================== =========== ========== ======================================
Placement (slow corner, 8 threads)              WNS (ns)    TNS (ns)   worst endpoint
=============================================== =========== ========== ======================================
CI run at bfaed56                               -2.05       -90.1      walker multiplier ``sum_row``
operand flags, early multiplier register        -1.43       -17.5      walker ``row_base`` (decode on adder)
row-loop selects registered, base sums apart    -1.59       -17.4      stepper ``step_addr`` (own_hi decode)
stepper direction registered, BIST per word     -0.46       -10.3      multiplier middle rows
=============================================== =========== ========== ======================================

The stepper's direction is a decode of the lane's ``own_hi`` register, which
steered 56 bits of the address and angle steps behind a shared adder. It is
now registered, with an assertion in the stepper that it equals the decode
at every row load, and both step directions are formed side by side. The
BIST compare reduced each word before the single expected-value register
picks the result, where it had fanned out to all 256 compare bits (-1.09 ns).
The bench passed all eleven runs after each change with the same cycle
counts. The last placement counted 34,615 logic cells and 4,868 flops.
