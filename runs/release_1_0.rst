Release 1.0
===========

Release 1.0 is the commit that carries this record. Its figures come from
run 11, ``make signoff CORES=10`` on a clean clone of commit 57218ba
(``outline_signoff.rst``), and from the top's two ECO rounds, their
sign-off, the hand-off and the own checks, run on run 11's build folder at
commits d547aec and a582a36. The release commit differs from a582a36 only in
documents, this record, the pending list and ``runs/signoff.csv``.

The design is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Level
     - Verdict
     - Run
   * - ``vsc_lane``
     - SIGNOFF OPEN, 30 groups pass, mutants open (24 of 30, 80%)
     - sign-off in run 11
   * - ``vsc_lane``, ``--release``
     - SIGNOFF FAIL, 30 groups pass, mutants fail
     - release run on run 11's lane
   * - ``vsc``
     - SIGNOFF FAIL, 29 groups pass, the level check fails on the lane's
       release report
     - sign-off of run 11's second ECO round, with ``--record``
   * - ``vsc``, ``--release``
     - SIGNOFF FAIL, 30 groups pass, the level check fails on the lane's
       release report (a first release run, started before the figures were
       recorded, also failed its record against run 10)
     - release run on the same database

Every own check passes on the final databases: four-state, scan-shift-final,
flat-timing, utilization, channel-congestion, ir-sum and em-check.

Not run or not checked:

- ``make signoff`` was not run end to end at the release commit. The top's
  ECO stages were added after run 11 and run by hand on its build, in the
  order that ``make signoff`` now gives them.
- The lane's six surviving mutants have no test that catches them from the
  ports of the top's bench, as ``signoff/pending`` gives for each.
- CI (``.ci/run``) passed with an empty home folder on a582a36 and on
  2e9f88b, whose documents this commit completes.

