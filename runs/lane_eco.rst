Lane ECO on the second build
============================

The second build (``lane_second_route.rst``) missed sign-off on setup and on
the electrical limits. ``make lane-eco`` runs ``flow/common/eco.tcl`` on the
routed lane and writes the result as the flow variant ``eco`` beside ``base``
in the same work folder, then runs the flow's final report and GDS for that
variant. It was run on a copy of ``build/vsc_lane_c`` with 6 threads, and the
timing, electrical and layout groups of sign-off were run on the result.

Cause
-----

Every failing setup path ran through one walker net. The AOI gate
``u_row_walker/_13004_`` (``sg13g2_a221oi_1``) drove a single load,
``_13016_/A``, over a route of 166.5 fF at the slow corner, which gave a slew
of 3.25 ns and a delay of 2.61 ns. The flow's own final report of the second
build already showed that net at 2.92 ns. The flow's last repair runs at
global route, before the net had its routed length.

The three SRAM read-data outputs over 64 fF (the macro's Liberty limit) drive
registers that sit about 250 um from the pins, for example
``u_window.g_bank[2].u_sram/u_macro/A_DOUT[26]`` at (583, 389) and its
register ``u_window.read_data[90]`` at (333, 433). With sign-off's 1.12
capacitance factor at the slow corner the wire alone is 68 fF.

Fix
---

The script reads ``6_final.odb`` of ``base`` as the flow reads its stages,
sources ``constraints/vsc_lane_func.sdc`` after setting
``::clock_tree_built``, as the flow does after the tree, and reads the slow
and fast SPEF of the lane's sign-off run. That SPEF comes from a flattened
copy of the layout with ``|`` as divider, so a copy is written first with
``/`` as divider and the slashes in the tree builder's names escaped, as the
database has them. Before any change the session read exactly what sign-off
had reported::

    worst slack max -0.791
    worst slack min 0.067
    tns max -22.840
    setup violations 69, hold violations 0

The fillers are removed, global routing is opened incrementally, and the
repairs follow. Every SRAM output whose net is over the flow's 20%
capacitance margin at the slow corner gets an ``sg13g2_buf_4`` beside its
pin, then ``repair_design``, ``repair_timing -setup`` and ``repair_timing
-hold`` run with the flow's margins (0.5 ns setup, 0.15 ns hold, 20% on slew
and capacitance). Unchanged cells are held ``LOCKED`` through
``detailed_placement``. The wires of every net whose pins changed or moved
are destroyed before the incremental global route ends, and the detailed
router, the flow's antenna rounds and the fillers finish the database::

    [INFO FLW-0926] 19 macro outputs buffered at the pin
    [INFO RSZ-0038] Inserted 29 buffers in 42 nets.
    [INFO RSZ-0051] Resized 57 instances: 57 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 140 hold buffers.
    [INFO FLW-0924] ECO cells: 188 inserted, 51 resized, 0 removed, 0 moved without resizing
    [INFO FLW-0921] 497 nets are routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 21 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0922] ECO took 39 minutes

The explicit SRAM step was added after the first ECO run. There
``repair_design`` buffered only the two outputs that were over 64 fF itself,
and the third came under by a new route of its own. Sign-off then passed with
``A_DOUT[24]`` of bank 3 at 63.9 fF, 0.1 fF under the limit. The 19 buffers of
the second run take every output that was over 51.2 fF, and two of them were
sized up to ``sg13g2_buf_8`` by the setup repair.

The session's own figures after repair (+0.468 ns setup, +0.150 ns hold) are
optimistic. ``repair_design`` warns ``EST-0027 no estimated parasitics.
Using wire load models.``, so a net that a repair creates carries no wire in
the session, and a net that it shortens keeps its old SPEF. The new worst path
at sign-off shows the effect. ``repair_design`` put ``wire8244``
(``sg13g2_buf_1``) after ``cfg_pitch_q[14]``, and after routing it drives
241.7 fF with a slew of 1.24 ns.

ECO cells
---------

======================= ====== ===================================================
Step                    Cells  Kind
======================= ====== ===================================================
SRAM outputs            19     17 ``sg13g2_buf_4``, 2 ``sg13g2_buf_8``
``repair_design``       29     26 ``sg13g2_buf_1``, 3 ``sg13g2_buf_2``, 1 resized
setup repair            57     resized up, 11 pin swaps
hold repair             140    ``sg13g2_dlygate4sd3_1``
antenna repair          21     diodes, after the first detailed route
======================= ====== ===================================================

The resize count of 51 in the script's own line counts each cell once, and
against the database it started from.

Results
-------

Sign-off ran ``slack``, ``electrical``, ``routing``, ``antenna``,
``placement``, ``clocks`` and ``parasitics`` on the ECO database, and all
seven passed::

    PASS  electrical   28 of 28 items passed, 193 s
    PASS  slack        54 of 54 items passed, 195 s
    PASS  routing      6 of 6 items passed, 546 s
    figures: ... cell_area_um2=7.392e+05 wire_length_um=2.2955e+06 period_ns=10 setup_slack_ns=0.055113 hold_slack_ns=0.14716

================================= ======================== ========================
Figure (sign-off)                 Second build             After the ECO
================================= ======================== ========================
setup, slow, func and mbist       -0.791 ns, 69 endpoints  +0.055 ns, none
setup TNS                         -22.83 ns                0
hold, fast                        +0.067 ns                +0.147 ns
hold, slow                        +0.314 ns                +0.407 ns
slew, slow                        2 pins over (3.249 ns)   none (0.443 of 0.595 ns)
capacitance, slow                 3 pins over (68.35 fF)   none (60.34 of 64 fF)
fanout                            none (7 of 8)            none (8 of 8)
routing rules, opens, shorts      0                        0
antenna nets                      0                        0
standard-cell area                735,805 um2              739,199 um2
utilization (own script)          51.52%                   51.76%
placed cells                      44,896                   45,105
wire length                       2,294,334 um             2,295,503 um
port skew, slow                   0.166 ns                 0.170 ns
================================= ======================== ========================

The worst path through ``_13004_`` into ``g_level[2].rows_in[22]`` now has
2.458 ns of slack at the slow corner with sign-off's parasitics of the ECO
database. ``_13004_`` drives 12 fF, and ``wire8223`` (``sg13g2_buf_1``) drives
the 80 fF that remain. The worst capacitance is ``A_DOUT[14]`` of bank 1, an
output that was under the margin before the ECO and whose new route is longer.
The flow's own final report of the variant read ``worst slack max 0.51`` and
``tns max 0.00``, against -0.14 and -0.45 for ``base``, because it extracts
with the flow's rules and without sign-off's corner factors.

``make lane-eco`` took 44 min 19 s, of which the two detailed routes took
1,180 s and 1,027 s and the final report and GDS about 5 min. The sign-off
groups took 9 min 10 s.

Without sign-off's parasitics
-----------------------------

When the lane's sign-off run has left no parasitics, the script extracts with
the flow's rules and reads the result for both corners, without sign-off's
factors. Extraction was first run in the ECO session itself, and the detailed
router then stopped on the wires that it had left::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(8.16, 1417.63) end=(12.96, 1393.98), layer Metal2 on net net11

It now runs in an openroad session of its own (``eco_extract.tcl``). On the
same copy this path saw ``worst slack max -0.137`` and ``tns max -0.450``
before repair, the flow's own figures, and it changed less:

============================== ============================ ============================
Figure                         Sign-off's parasitics        Own extraction
============================== ============================ ============================
SRAM outputs buffered          19                           7
cells inserted, resized        188, 51                      129, 21
hold buffers                   140                          107
antenna diodes                 21                           19
ECO run time                   39 min                       32 min
setup, sign-off                +0.055 ns                    -0.051 ns, 2 endpoints
hold, fast, sign-off           +0.147 ns                    +0.109 ns
electrical, sign-off           pass                         pass
============================== ============================ ============================

Without the 1.12 factor the repair stops short of what sign-off sees at the
slow corner, so ``make lane-eco`` must run after the lane's sign-off run.

Rebuild and whole sign-off
--------------------------

The machine was replaced after these runs, so the lane was built again from
commit 93b2bde: ``make lane`` (2,937 s, the same final report as the second
build, ``worst slack max -0.14`` and ``tns max -0.45``), ``make
lane-parasitics`` (sign-off's extraction alone, 86 s) and ``make lane-eco``,
all at 8 threads. The ECO started from exactly the figures above
(``worst slack max -0.791``, ``worst slack min 0.067``), buffered the same 19
SRAM outputs, inserted 188 cells and resized 51, and its session took
16 minutes::

    [INFO FLW-0924] ECO cells: 188 inserted, 51 resized, 0 removed, 0 moved without resizing
    [INFO FLW-0921] 497 nets are routed again
    [INFO FLW-0922] ECO took 16 minutes

``signoff run signoff/vsc_lane.toml --record`` then ran whole on the ECO
database (``variant = "eco"``) and ended::

    PASS  slack        54 of 54 items passed, 256 s
    PASS  electrical   28 of 28 items passed, 234 s
    PASS  frozen       4 of 4 items passed, 298 s
    PASS  lvs          10 of 10 items passed, 909 s
    OPEN  mutants      1 of 2 items passed, 1617 s
    PASS  drc          3 of 3 items passed, 3442 s
    SIGNOFF OPEN vsc_lane (not signed off): 28 passed; open: mutants; not applicable: rebuilt, levels, goals, faults, record

with ``setup_slack_ns=0.055113``, ``hold_slack_ns=0.14716``,
``cell_area_um2=7.392e+05`` and ``power_mw=49.142``, the figures of the copy
above. Every group but ``mutants`` passes. The mutants figure (24 of 30) is
the one in ``signoff/pending``.
