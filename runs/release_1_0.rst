Release 1.0
===========

Release 1.0 is the commit that carries this record. Its figures come from
run 12, ``make signoff CORES=10`` on a clean clone of commit d24da03, with the
build folder empty at the start (10:05 to 12:55, 170 minutes). The release
commit differs from d24da03 only in documents, run records, pictures and
``runs/signoff.csv``. After run 12, on its build folder and at the same
commit, the top was signed off again with ``--record`` and both levels were
run with ``--release``.

The design is not signed off at the release bars: the lane's mutant score
counts its own bench alone there, 24 of 30 (80%, at least 85%).

Run 12
------

Stages, in the order ``make signoff`` gives them: the lane's flow, its base
views, the top's flow to global route beside the lane's extraction, ECO,
views and sign-off, then the top's detailed route, the top's two ECO rounds
with sign-off's extraction between them, the top's sign-off, and the own
checks and hand-off with ``make -k``.

Lane sign-off (``build/signoff/vsc_lane``)::

    PASS  slack        54 of 54 items passed, 108 s
    PASS  clocks       15 of 15 items passed, 198 s
    PASS  mutants      2 of 2 items passed, 1202 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2302 s
    SIGNOFF PASS vsc_lane: 31 passed; not applicable: rebuilt, levels, faults

Top sign-off (``build/signoff/vsc``, flow variant ``eco2``)::

    PASS  slack        60 of 60 items passed, 100 s
    PASS  clocks       24 of 24 items passed, 214 s
    PASS  mutants      2 of 2 items passed, 886 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       66 of 67 items passed, 0 s
            fail excepted_endpoints: 5066, recorded as 5086 (within 0.02)
    SIGNOFF FAIL vsc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The recorded top figures came from run 11's two ECO rounds, which were run by
hand on run 11's build before they became stages of ``make signoff``. Run 12
built the top again from an empty folder, and its ECO databases differ: 819
repair diodes taken out against 829, setup +0.264 ns against +0.269 ns, hold
+0.038 ns against +0.022 ns, cell area 720,582 um2 against 719,270 um2, and
5,066 excepted endpoints against 5,086. Only the last lies outside the
record's bound. ``make signoff`` exited 2, since the verdicts target failed.

Own checks, in the same run, all passing:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Run 12
   * - ``four-state``
     - FOUR-STATE PASS
   * - ``scan-shift-final``
     - lane 3 chains of 1,624 to 1,625 flops; top 18 chains (the lanes' 12,
       two of 852 and four of 1,258 to 1,260); no mismatch, no unknown
   * - ``flat-timing``
     - setup +0.502 ns (func and mbist, slow), hold +0.029 ns (fast); the
       lanes' flat hold within 1 ps of their own sign-off
   * - ``utilization``
     - lane 53.46% (band 52% to 54%), top 51.00% (band 49% to 51%); channels
       39.90 um
   * - ``channel-congestion``
     - no gcell over its adjusted tracks; worst 0.969 (east channel, Metal3)
   * - ``ir-sum``
     - VDD 0.881%, VSS 0.850% at 1.25 times peak (lane 0.538 and 0.464 mV,
       top 7.920 and 7.700 mV)
   * - ``em-check``
     - worst 31.4% (Metal1 ``VSS`` in the spine), via 31.4% (TopVia2 at a
       north tap)

``make handoff`` wrote every file that ``doc/integration.rst`` lists to
``build/handoff``.

After run 12
------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Verdict
     - Output folder
   * - top, ``--record``
     - SIGNOFF PASS vsc: 30 passed; not applicable: frozen, rebuilt,
       faults, record (65 figures written to ``runs/signoff.csv``)
     - ``build/signoff/vsc_record``
   * - lane, ``--release``
     - SIGNOFF FAIL, 30 groups pass; mutants fail: 24 of 30 caught (80%) by
       the lane's own bench
     - outside ``build/signoff``
   * - top, ``--release``
     - SIGNOFF PASS vsc: 31 passed; not applicable: frozen, rebuilt, faults
       (record 67 of 67)
     - ``build/signoff/vsc_release``

The lane's release run was written outside ``build/signoff``, so the top's
level check in the runs after it read the lane's sign-off of run 12 (SIGNOFF
PASS, below the release bars), not its release run. The top's release verdict
therefore does not carry the lane's release failure, and the design as a
whole is not signed off at the release bars.

Not run or not checked
----------------------

- The release commit itself was not run through ``make signoff``; d24da03
  was. The commits after it change no input of the flow, and of the
  sign-off inputs only ``runs/signoff.csv``, which the top's run with
  ``--record`` renewed.
- The lane's four surviving mutants have no test from the ports
  (``lane_mutants.rst``).
- Review finding T5 stays open (``doc/design_review.rst``).
- CI (``.ci/run``, clean clone, empty home folder) passed on ef95370, whose
  documents the release commit completes.
