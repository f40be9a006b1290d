Lane mutants: run lane_ports
============================

Run: ``signoff run signoff/vsc_lane.toml --only bench,gatesim,coverage,mutants
-D work=<run 11's lane build> --out <own folder>`` at commit bf81eea, on the
lane databases of run 11 (``outline_signoff.rst``). The RTL is the same as in
run 11, so the draw is the same 30 and 20 mutants.

Before this run the lane's benches caught 24 of 30 mutants (80%, at least
85%) and 17 of 20 in control logic. The top's BIST writes one data bit to
every word and tests each macro port on its own, so an address bit inverted
on one port only reorders the words that its March C- visits, and the old
benches drove the lane only through the top's sequencer.

A first run, ``+test=lane_ports`` of the top's bench at commit bf81eea,
forced lane 0's ``bist_``, ``win_`` and ``core_rst_n`` inputs from the bench
and read its ``bist_fail`` output directly. It takes 0.4 s:

- every word of the four macros written through port A and read through port
  B with the parity of its address as the data background, then the reverse
  with the inverse background, each port also reading its own writes back;
- a read with the wrong expectation on each port, which must set that port's
  four flags (``0xAA`` for port B, ``0x55`` for port A), and ``bist_clear``;
- an asynchronous lane reset in BIST with ``core_clk`` stopped, a window write
  to bank 0 in the first cycle after it, and a port B read of that word in
  every bank (``0xA8``: banks 1 to 3 were not written).

Result of ``--only bench,gatesim,coverage,mutants``::

    PASS  bench        15 of 15 items passed, 58 s
            note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  gatesim      24 of 24 items passed, 579 s
    FAIL  mutants      2 of 3 items passed, 750 s
            fail pending/*: nothing fails under the pending row vsc_lane:mutants: remove the row

``mutants/mutants.csv`` of the run: 26 of 30 caught (86.7%), with 0 and 32
caught by ``test=lane_ports``, and 18 of 20 in control logic, with 90 caught by
``test=lane_ports``. The only failure was the pending row of the old score,
which was then removed (commit c87b68f).

That run did not include the design group. The first ``make signoff`` of
commit c87b68f failed the lane's sign-off on it::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 36 places where the bench reaches inside the design: tb/vsc_tb.sv:1842 dut.u_lane0, ...

The sign-off's bench rules forbid a reach inside ``dut``, and the lane
stands in the top's bench as ``dut.u_lane0``. The run was stopped, and the
same test moved to a bench of its own, ``tb/vsc_lane_ports_tb.sv``, with the
lane as ``dut`` and every input driven at its ports (commit d24da03). It is an
``[[extra_bench]]`` of ``signoff/vsc_lane.toml``. The sign-off counts an extra
bench for the mutants, but not at a release, so at ``--release`` the lane's
score stays that of the top's bench alone (24 of 30).

Run by hand on the mutated netlist of run 11's draw (Verilator, the tool's
``mutated.v`` with ``+signoff_mutant=N``), the lane bench passes with no
mutant on and fails on mutants 0, 32 and 90. ``--only lock,design,bench`` at
d24da03 passes (14 items, the extra bench among them).

Survivors left, each without a test from the ports:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Why no port shows it
   * - 11
     - the test pin of ``u_row_setup.u_rho_gate`` stuck at 0
     - the pin is ``scan_en | test_mode``, which ``[[inserted]]`` holds at 0;
       it matters only in scan capture, and the RTL has no chains
   * - 18
     - the walker's step-30 decode of ``line_step_next``
     - the line registers are loaded again before the captures at steps 20
       to 23; the tool's proof stops at its frame limit
   * - 19
     - the clamp of ``y`` below -2^23
     - ``y`` starts at Y0 and only grows
   * - 21
     - the ``PLANE`` term of ``plane_empty``
     - step 24 occurs only in ``PLANE``
   * - 97 (control)
     - the multiplier issue of the walker's init steps held high
     - not studied further; the control bar is met
   * - 104 (control)
     - the lane's memory block held only by its last BIST stage
     - not studied further; the control bar is met

The bench's runs take 63 s together at d24da03, over the 40 s that the tool advises
(``bench_speed.rst``).
