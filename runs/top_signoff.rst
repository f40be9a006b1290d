First top sign-off
==================

The top of run 8 (``top_route.rst``) was judged by ``signoff run
signoff/vsc.toml`` in four runs on the same databases, all on the lanes' ECO
views and GDS: the RTL groups (``--only lock,design,bench,coverage,mutants,size``),
every layout and timing group but ``drc`` (``--out build/signoff/vsc``,
1,101 s), ``bench,goals,frozen`` together, since ``goals`` reads the bench's
figure, and ``drc`` on its own (``--only drc``, 2,599 s), with the lanes as
black boxes that passed at their own level. The second run still read a
``[frozen]`` table for a top ECO, which stopped ``frozen`` with an error
since there was no ECO database. The table was removed, and the third run
found ``frozen`` not applicable.

=============== ======= =====================================================
Group           Verdict Figure
=============== ======= =====================================================
lock, design    pass
bench, goals    pass    400 Mvoxel/s sustained, 300.2 MB/s accepted
coverage        pass
mutants         pass    26 of 30, control 20 of 20
size            pass
structure       pass
equiv           pass
rtl             pass
gatesim         pass    22 of 22 runs
crossings       pass    13 of 13 items
placement       pass
macros, grid    pass
parasitics      pass
corners         pass
sdc             pass
constrained     pass
exceptions      pass
power           pass    240.5 mW at the typical corner over the peak window
slack           fail    setup -1.538 ns (func, slow), shift hold -1.193 ns
electrical      fail    slew on 280 pins, capacitance on 291 (slow)
clocks          fail    clock slew 249.1 ps at 10 pins (typical, 150 allowed)
routing         fail    4 shorts of scan inputs to a VSS via stack
lvs             fail    the same short, VSS with scan_in[10] and [11]
antenna         fail    one net at ratio 240.09 (limit 200)
ir              fail    VSS 0.838% against the top's 0.8%
levels          open    the lane's own run is OPEN (mutants)
drc             fail    M2.b and M4.b at the same pins, Slt.c.TM2 on six trunks
=============== ======= =====================================================

The tool's lines for the failing groups::

    fail setup/func/slow_1p08V_125C: -1.5376 ns (at least 0), u_merger/held_select[2]$_DFF_PN0_/Q to u_merger/u_output_fifo/u_fifo/g_entry[7].stored[18]$_DFF_P_/D; 128 of 15017 endpoints miss, by 72.84 ns in all
    fail hold/func/fast_1p32V_m40C: -0.095809 ns (at least 0), u_regs/bist_fail[2]$_DFFE_PN0P_/Q to u_regs/bist_fail[16]$_DFFE_PN0P_/SCD; 12 of 14666 endpoints miss, by 0.5831 ns in all
    fail recovery/shift/slow_1p08V_125C: -1.3141 ns (at least 0), fabric_rst_n to u_regs/bounds[14]$_DFFE_PN1P_/RESET_B; 250 of 1336 endpoints miss, by 124.6 ns in all
    fail hold/shift/slow_1p08V_125C: -1.1931 ns (at least 0), u_input_fifo/u_fifo/write_gray[0]$_DFF_PN0_/Q to u_input_fifo/u_fifo/u_write_gray_sync/stage1[0]$_DFF_PN0_/D; 392 of 15007 endpoints miss, by 315.6 ns in all
    fail capacitance/func/slow_1p08V_125C: 291 pins over; worst u_regs/cfg_base[31]$_DFF_PN0_/Q 867.3 fF (at most 600), u_regs/cfg_pitch[14]$_DFF_PN0_/Q 828.6 fF (at most 600)
    fail shorts: 4 shorts: VSS to scan_in[10] on Metal2 at 1775.990 0.048 um, VSS to scan_in[12] on Metal2 at 1777.980 0.048 um, ...
    fail drop/VSS: 0.83842 % (at most 0.8), 10.1 mV at clkbuf_4_15_0_u_input_fifo/u_fifo/g_entry[2].entry_clk (1580.4, 2305.41)

    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1774.21, 0.10) in vsc
    fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (670.28, 1826.79) in vsc, (720.28, 1826.79) in vsc, (1558.40, 1826.79) in vsc and 3 more

Diagnosis
---------

The flow's repair at global route met setup (+0.025 ns) on the flow's own
constraints, but the route, the 152 diodes of the antenna rounds and
sign-off's extraction took the configuration registers' long nets (about
830 fF on ``cfg_base`` and ``cfg_pitch``, which run to all four lanes) and the
fabric reset tree past their limits. The flow's constraints leave both scan
pins free and cut hold between the two clocks, so it never saw the shift
mode, where the tester gives both clocks in phase and the two trees, balanced
separately, are about 1.2 ns apart at the Gray pointers' synchronizers.

The six TopMetal2 trunks that ``flow/vsc/trunks.tcl`` draws are 40 um wide
(``TRUNK_WIDTH``), and the kit allows 30 um of TopMetal2 without slits. Each
is reported once, at its middle. The trunks must be drawn as two narrower
stripes or with slits. Since the ``[power]`` sources of ``signoff/vsc.toml``
sit at each trunk's centre, they move with that change, and the top's IR
drop, already 0.038 points over its share, must be run again.

The shorts are four scan inputs that ``flow/vsc/pins.tcl`` drew under the
via stack of a TopMetal1 VSS strap at the south edge. The detailed router
does not check a pin against a special net. ``pins.tcl`` now places each pin
group only on slots clear of the supply vias and of supply wires on its
layers within 2 um of the edge. In a session on the floorplan database of
run 8, the new placement put none of the 800 pin shapes on a supply shape,
where the old one had four. The top has not been rebuilt with it.

Own checks
----------

============================= ========== ============================================================
Check                         Verdict    Figure
============================= ========== ============================================================
``make utilization``          pass       lane 51.76% (53% target), top logic region 48.23% (50%)
``make four-state``           pass       199 cycles of control outputs checked
``make ir-sum``               pass       VDD 0.846%, VSS 1.094% of 1.2 V at 1.25 times the analysed power (2% allowed)
``make em-check``             pass       worst strap at 46.1% of its DC limit at 1.25 times (70% allowed)
``make flat-timing``          fail       func setup -1.677 ns (slow), hold -0.113 ns (fast); shift hold -1.253 ns
``make channel-congestion``   fail       seven channel-end gcells up to 22% over by the guides, none by the router
``make scan-shift-final``     pass       lane 3 chains of 1,621; top 18 chains, 12 of 1,621 in the lanes and 6 of 852 to 1,260, no mismatch
============================= ========== ============================================================

Flat timing reads both netlists and each level's sign-off SPEF, one session a
mode and corner. Hold inside the lanes stays met there, 27 to 42 ps below
the lane's own run (+0.120 ns at the fast corner). The IR sum adds the lane's
worst drop (VDD 0.845 mV, VSS 0.403 mV) to the top's (7.28 and 10.1 mV) and
scales by 1.25. The shift simulation of the top runs the routed top's netlist
with the lane ECO's netlist in each lane, 26,194 flops, for 3,306 shift
cycles, and took 1,111 s in Icarus.

Hand-off views
--------------

``make handoff`` then ran on both levels (exit 0). It wrote, for each, the
GDS, the LEF, the netlist, the SPEF, the three mode SDCs and a Liberty view
for each corner, each corner in an openroad session of its own. The top's
views are a 3,276.96 x 3,653.58 um LEF macro and Liberty with 802 pin
groups. They come from a top that is not signed off.

Next
----

The ECO stage was started on this database (``make top-parasitics`` and
``make top-eco``). Before its changes it read sign-off's figures exactly
(``worst slack max -1.538``, ``worst slack min -0.096``), and after repair, on
estimated parasitics for the changed nets, ``worst slack max 0.030`` and
``worst slack min 0.050`` with 448 cells inserted and 108 resized. The slews
on ``u_regs/u_start_sync`` and ``u_snapshot_gate`` (3.78 ns) were left, and
the ECO reads only the functional constraints, so it cannot see the shift
mode's hold between the trees. Its detailed route had not finished when this
record was written. Its first iteration ended at 73,899 violations, against
31,397 in the top's own detailed route. No sign-off group has been run on it.

The top's flow repairs without the capacitance and slew margins that the lane
uses (20% each, for sign-off's 1.12 capacitance factor at the slow corner),
with 0.05 ns of hold margin against the lane's 0.15 ns, and with the
crossings' hold cut in every mode. Those settings, a shift-mode hold repair
between the two trees, and the pin placement above are the inputs of the
next top build.
