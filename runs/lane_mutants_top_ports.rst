Lane mutants from the top's ports
=================================

At a release the lane's mutant score is that of its own bench, the top's
testbench ``tb/vsc_tb.sv``, in which the lane stands as ``dut.u_lane0`` to
``dut.u_lane3``. The bench rules allow no reference inside ``dut``, so a test
that counts there can act only through the ports of ``vsc``. This run asked,
for each mutant that the top's bench leaves, whether any stimulus at those
ports can show it.

Run
---

At commit 848ec86, with the machine shared with two other builds (load
average about 21 on 15 cores)::

    signoff run signoff/vsc_lane.toml -j 3 --only bench,mutants --out build/signoff/mut_base

    PASS  bench        14 of 14 items passed, 317 s
            note: the runs took 146 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 2453 s
            note: all: set aside by rule, without proof, and redrawn: 3, 30. ...
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

The draw is the same as in ``lane_mutants.rst``. ``--release`` cannot be
combined with ``--only`` (``SIGNOFF ERROR: a release runs every check: drop
--only``), so the release score is the tool's own-bench figure above and no
release run was made. ``--only lock,design`` of ``signoff/vsc_lane.toml`` and
``signoff/vsc.toml`` pass on this commit.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Draw
     - Own bench
     - With the extra bench
     - Bar
   * - all (30)
     - 24 (80.0%)
     - 26 (86.7%)
     - 26 (85%)
   * - control (20)
     - 17 (85.0%)
     - 18 (90.0%)
     - 14 (70%)

No test was added, because no survivor can be shown at the top's ports, and
the scores are the same before and after this record.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - Mutant
     - Change
     - Why the top's ports cannot show it
   * - 0
     - ``u_window.bist_en_1`` is never reset
     - The flop takes ``bist_en_q`` at every ``core_clk`` edge, and that
       register is reset with it. In the top the lane reset is released by
       ``lane_running`` several edges after the pin, so the flop is already 0
       when the lane leaves reset. With ``test_mode`` high the pin reaches the
       lane directly, and a reset with ``core_clk`` stopped leaves the
       flop at 1, which holds ``memory_block`` for three edges after the
       release. The distributor is reset by the same pin and writes no window
       word before a START has loaded the window settings, which takes more
       than three edges, so no write or read meets the blocked cycles.
   * - 11
     - test pin of ``u_row_setup.u_rho_gate`` stuck at 0
     - The pin matters only while ``scan_en`` or ``test_mode`` is high. Then
       every clock gate is open, every stage register loads in every cycle,
       and the output of a conversion is not specified. The RTL has no scan
       chains, so no specified result differs between the two designs.
   * - 18
     - ``next_step == 22`` also matches 30 in the walker's line operand
       select
     - ``next_step`` is 30 only at step 29 of ``PLANE``, which always leaves
       for ``ROWS``. The line registers load only in ``PLANE``, and the
       captures at steps 20 to 23 take values loaded at steps 19 to 22 of the
       same plane, so the extra load is never read.
   * - 19
     - ``y < -2^23`` stuck at 0 in ``y_clamped``
     - ``y`` is loaded at step 27 with Y0 plus a non-negative multiple of the
       pitch and then only grows by the pitch. Y0 is a 24-bit signed register,
       so ``y`` never lies below -2^23.
   * - 21
     - ``phase == PLANE`` stuck at 1 in ``plane_empty``
     - Step 24 occurs only in ``PLANE``. ``INIT`` counts to 9, ``ROWS`` to 3,
       and every other phase is entered at step 0.
   * - 32
     - ``u_window.bist_a_addr_1[8]`` inverted
     - The inversion applies to every BIST access of port A, so port A's
       March C- visits the words in another order. The sequencer writes one
       data value to every word in each element and tests port B only after
       port A, starting with a write of every word. The interpolator reads
       only words that the distributor has written after the BIST, because
       BIST exit clears every slot flag. The register port has no data
       background setting, so no word written by port A's BIST is ever read
       by another path.

Mutants 0 and 32 stay caught by ``tb/vsc_lane_ports_tb.sv``, which drives a
lane at its own ports, and that bench counts below the release bars only.

The reachability claims for 18, 19 and 21 were also checked by simulation on
a copy of ``vsc_row_walker.sv`` outside the repository, with immediate
assertions that step 24 occurs only in ``PLANE``, that ``y`` is at least
-2^23 in ``ROWS``, that step 29 of ``PLANE`` always leaves ``PLANE`` and that
``PLANE`` is entered only at step 0. None fired in ``workload``, ``short16``,
``back2back``, ``faces``, ``flat255``, ``moved``, ``stalls +seed=3`` and
``resets``.

The two control survivors are unchanged from ``lane_mutants.rst`` (97, the
walker multiplier's issue in its init steps held high, and 104, the lane's
memory block held by ``bist_en_after`` alone) and were not studied further,
since the control bar is met.

Not run
-------

- The lane's release run. It runs every check on the lane's routed
  database, and the bench and RTL are unchanged.
- ``--only lock,design,bench,coverage,mutants`` of both configurations, since
  neither the bench nor the RTL changed. Only lock and design were run.
- The bench's run time was not measured on an idle machine. The 146 s above
  was taken at a load average of about 21, against 63 s at commit d24da03
  (``bench_speed.rst``).
