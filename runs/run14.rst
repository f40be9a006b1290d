Run 14: make signoff of edf6f80
===============================

Run 14 is ``make signoff CORES=10`` on a clean clone of commit edf6f80, with
the build folder empty at the start (20:49 onwards). Against run 13 it
carries the fix of review finding U2 (tie cells deleted in name order, the
clock nets of the leaf and tap steps walked by name, the top's flow with
address randomization off), the channels' output port buffers started as
``sg13g2_buf_4`` at global placement, and tie cells shared by up to 16 pins
in 60 um bins. A CI run shared the machine with it from 22:37 to 23:08.

The first clean build of 848ec86, which held the channel buffers with
dont_touch, stopped in the repair after placement::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output6110/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net6109

Commit be3c85b drops the hold, and edf6f80 widens the tie bins after that
build's placement log showed groups of 16 in 40 um bins keeping 1,171 of
5,415 tie cells (1,507 for groups of 8), since most bins held fewer than 16
pins. Run 14 keeps 993::

    [INFO FLW-0960] sg13g2_tiehi: 5415 cells, 993 kept for groups of up to 16 pins within 60 um

Lane
----

The lane's sign-off gives SIGNOFF PASS (31 groups pass; rebuilt, levels and
faults not applicable). Its figures equal runs 12 and 13 (setup +0.478 ns,
hold +0.129 ns, cell area 743,888 um2, 22,656 excepted endpoints, clock slew
93.3 ps), as the lane's flow inputs are unchanged.

Top
---

The top's global route ended with no overflow, and the flow's own report of
the routed base database gave a setup slack of +0.72 ns. The top's
utilization, by ``scripts/utilization.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Database
     - Cell area
     - Utilization
   * - routed base
     - 717,808 um2
     - 50.80%
   * - first ECO round (``eco``)
     - 715,984 um2
     - 50.67%
   * - second ECO round (``eco2``, signed off)
     - 716,136 um2
     - 50.68%
   * - run 13, ``eco2``
     - 723,737 um2
     - 51.22%

The area came back from the tie cells (514 fewer than groups of 8 in 40 um
bins, about 3,700 um2) and from the first ECO round, which takes out the
flow's repair diodes and puts back only those that the final route needs.
The 137 output buffers at ``sg13g2_buf_4`` cost about 750 um2.

Sign-off of the top (flow variant ``eco2``)::

    FAIL  electrical   25 of 28 items passed, 218 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input5746/X 311.1 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst input5746/X 311.1 fF (at most 300)
            fail capacitance/mbist/slow_1p08V_125C: 1 pins over; worst input5746/X 311.1 fF (at most 300)

``input5746`` is the ``sg13g2_buf_1`` input buffer of ``in_data[52]``, whose
pin is on the west edge in the west channel (y = 1,811.8 um). The buffer
stands at the channel's mouth on the spine's west edge (1,390.6, 1,829.5) and
drives about 1,010 um of wire north to
``u_input_fifo/capture_data[52]``, fenced north of the channels at global
placement, and one repair diode. Run 13's miss was on the other side of the
same structure, an output buffer driving the channel wire. Commit 6072a15
starts every channel port buffer, input or output, as ``sg13g2_buf_4``. It
has not been through a run.

The record fails on the count of endpoints under timing exceptions, which
must match exactly::

    FAIL  record       66 of 67 items passed, 0 s
            fail excepted_endpoints: 5068, recorded as 5066 (within 0.02)
    SIGNOFF FAIL vsc (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

The count was 5,066 in run 12 and 5,080 in run 13, and the timed endpoints
50,293, 50,300 and 50,294 in runs 12, 13 and 14. Which endpoints come and go
was not traced. The record was not renewed from run 14, since the top fails
electrical as well.

Every other group of the top passes, among them slack (60 of 60 items, setup
+0.266 ns, hold +0.023 ns), clocks (clock slew 66.5 ps), crossings, equiv,
lvs, gatesim, drc, ir and mutants (27 of 30). ``make signoff`` then ran its
own checks with ``make -k``. IR (``make ir-sum``): 0.847% of the supply on
both rails at 1.25 times peak, with the top's own worst drops 7.590 mV (VDD)
and 7.670 mV (VSS). Current density (``make em-check``): worst 46.3%
(Metal1, VSS, in the spine at (1,773.7, 1,746.4) um) and 31.4% for a via
(TopVia2, VSS), against 70%. The four-state
simulation passes. The scan shift, flat timing, utilization and channel
checks had not ended when this record was written, and the utilization
figure above was taken by hand on the same databases.

Not run: a second clean build of edf6f80 to show that U2's fix makes the top
repeat, the release runs, and the stricter antenna deck of review finding U1.
