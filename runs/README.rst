Runs
====

Each row is one run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, from the
flow's own report of that stage. A dash means the stage did not produce the
figure. The records beside this table give the tool lines, the diagnosis and
the fix.

========================= ============= ============ ============ ========== ========= ========== ===================== ===========================
Run                       Stage reached WNS core_clk TNS core_clk Hold (ns)  Overflow  DRC count  Area                  Record
========================= ============= ============ ============ ========== ========= ========== ===================== ===========================
lane, first placement     placement     -3.31        -352.5       -0.21      0.15%     not run    48.4% of core         ``lane_first_place.rst``
lane, clock tree          CTS           -0.03        -0.03        +0.04 fast global 0  not run    after repair          ``lane_first_place.rst``
top, first placement      placement     -4.25        -1,425.9     not run    not read  not run    49.3% of spine        ``top_first_place.rst``
top, clock tree           CTS           -0.24        not read     -0.01 fast not run   not run    after repair          ``top_first_place.rst``
lane, flattened synthesis placement     -2.80        -312.6       -0.21      not read  not run    43.4% of core         ``rtl_timing_pass.rst``
lane, walker pass         placement     -1.48        -47.4        not read   not read  not run    not read              ``rtl_timing_pass.rst``
top, merger pass          placement     -1.45        -2.1         not read   not read  not run    not read              ``rtl_timing_pass.rst``
lane, CI at bfaed56       placement     -2.05        -90.1        -0.21      not read  not run    43.2% of core         this table
top, reset pass           placement     -0.22        -0.87        not read   not read  not run    not read              ``rtl_timing_pass.rst``
lane, WEIGHT_BITS 6       placement     -1.21        -38.5        -0.21      not read  not run    41.8% of core         this table (CI run at 45ad584)
lane, second timing pass  placement     -0.46        -10.3        -0.20      not read  not run    not read              ``rtl_timing_pass.rst``
lane, first route         GDS           -0.46        -5.69        -0.07      0         0 router   49.7% of core         ``lane_first_route.rst``
lane, first sign-off      sign-off      -1.13        -44.5        -0.072     n/a       drc pass   49.7% of core         ``lane_first_route.rst``
top, 380.64 um spine      global route  -0.84        -1.8         +0.05      37,395    not run    66.9% of spine        ``top_first_route.rst``
top, 495.36 um spine      placement     not read     not read     not read   not run   not run    not read              ``top_first_route.rst``
top, 495.84 um spine      global route  +0.052       0.0          +0.05      37,481    not run    46.5% of spine        ``top_first_route.rst``
lane, second build        GDS           -0.14        -0.45        met        0         0 router   51.5% of core         ``lane_second_route.rst``
lane, second sign-off     sign-off      -0.791       -22.8        +0.067     n/a       drc pass   51.5% of core         ``lane_second_route.rst``
top, layer adjustments    global route  not read     not read     not read   0         not run    clock-tree database   ``top_route.rst``
top, full run 5           global route  +0.020       0.0          -0.055     0         not run    after repair          ``top_route.rst``
top, full run 6           detailed rt.  +0.014       0.0          -0.029     0         658 router after repair          ``top_route.rst``
top, full run 7           detailed rt.  +0.014       0.0          -0.029     0         0 router   after repair          ``top_route.rst``
top, rebuild (run 8)      GDS           -0.66        -36.42       12 misses  0         0 router   48.2% of spine        ``top_route.rst``
top, first sign-off       sign-off      -1.538       -72.84       -1.193     n/a       not run    48.2% of spine        ``top_signoff.rst``
lane, ECO                 GDS           +0.51        0.0          met        n/a       0 router   51.8% of core         ``lane_eco.rst``
lane, ECO sign-off        sign-off      +0.055       0.0          +0.147     n/a       drc pass   51.8% of core         ``lane_eco.rst``
top, run 9 crossings hold CTS           -0.205       not read     1,897 left global 58  not run    +1,826 delay cells    ``top_route9.rst``
top, run 9 Metal2 at 0.25 global route  -3.335       -59.33       -0.384     0         not run    no repair at global   ``top_route9.rst``
top, run 9 route          GDS           -3.25        -33.98       -0.100     0         0 router   49.5% of spine        ``top_route9.rst``
top, run 9 sign-off       sign-off      -4.427       -54.26       -0.122     n/a       drc pass   49.5% of spine        ``top_route9.rst``
lane, run 10 sign-off     sign-off      +0.055       0.0          +0.147     n/a       drc pass   51.8% of core         ``signoff_e2e.rst``
top, run 10 route         GDS           -0.00        -0.00        not read   0         0 router   48.6% of spine        ``signoff_e2e.rst``
top, run 10 sign-off      sign-off      -0.739       -4.58        -0.095     n/a       drc pass   48.6% of spine        ``signoff_e2e.rst``
bench, netlist as read    RTL           n/a          n/a          n/a        n/a       n/a        n/a                   ``mutants_first.rst``
bench, run time           RTL           n/a          n/a          n/a        n/a       n/a        n/a                   ``bench_speed.rst``
lane, top-port mutants    RTL           n/a          n/a          n/a        n/a       n/a        n/a                   ``lane_mutants_top_ports.rst``
lane, frozen outline      GDS           +0.26        0.0          not read   0         0 router   53.2% of core         ``top_outline.rst``
lane, outline sign-off    sign-off      +0.485       0.0          +0.129     n/a       drc pass   53.2% of core         ``top_outline.rst``
top, outline try A        global route  not read     not read     not read   27        not run    52.2% after the tree  ``top_outline.rst``
top, outline try B        global route  not read     not read     not read   0         not run    50.1% after the tree  ``top_outline.rst``
top, outline try F        global route  +0.05        not read     -0.14      0         not run    50.4% of spine        ``top_outline.rst``
top, outline try F route  detail route  not read     not read     not read   0         0 1st pass not read              ``top_outline.rst``
top, outline try K2       global route  -0.00        not read     -0.01      0         not run    50.35% of spine       ``top_outline.rst``
top, outline try N        global route  +0.28        not read     -0.00      0         not run    not read              ``top_outline.rst``
lane, run 11 sign-off      sign-off      +0.478       0.0          +0.129     n/a       drc pass   53.46% of core        ``outline_signoff.rst``
top, run 11               sign-off      -0.094       not read     -0.097     0         drc pass   51.07% of spine       ``outline_signoff.rst``
top, run 11 ECO round 1   slack only    -0.090       not read     met        n/a       not run    50.91% of spine       ``outline_signoff.rst``
top, run 11 ECO round 2   sign-off      +0.269       0.0          +0.022     n/a       drc pass   50.91% of spine       ``outline_signoff.rst``
lane, run 12 sign-off     sign-off      +0.478       0.0          +0.129     n/a       drc pass   53.46% of core        ``release_1_0.rst``
top, run 12 sign-off      sign-off      +0.264       0.0          +0.038     n/a       drc pass   51.00% of spine       ``release_1_0.rst``
lane, run 13 sign-off     sign-off      +0.478       0.0          +0.129     n/a       drc pass   53.46% of core        ``release_1_0.rst``
top, run 13 sign-off      sign-off      +0.394       0.0          +0.033     n/a       drc pass   51.22% of spine       ``release_1_0.rst``
lane, run 14 sign-off     sign-off      +0.478       0.0          +0.129     n/a       drc pass   not read              ``run14.rst``
top, run 14 sign-off      sign-off      +0.266       0.0          +0.023     n/a       drc pass   50.68% of spine       ``run14.rst``
lane, run 15 sign-off     sign-off      +0.478       0.0          +0.129     n/a       drc pass   not read              ``run15.rst``
top, run 15 base route    GDS           +0.633       0.0          -0.104     0         0 router   not read              ``run15.rst``
top, run 15 ECO round 2   sign-off      +0.235       0.0          +0.024     n/a       drc pass   50.51% of spine       ``run15.rst``
top, run 15 ECO round 3   sign-off      +0.235       0.0          +0.024     n/a       drc pass   50.52% of spine       ``run15.rst``
lane, run 16 base route   GDS           +0.33        0.0          not read   0         0 router   not read              ``run16.rst``
lane, run 16 ECO          stopped       not read     not read     not read   n/a       not run    not read              ``run16.rst``
lane, run 16 sign-off     sign-off      +0.500       0.0          +0.145     n/a       drc pass   54.19% of core        ``run16.rst``
top, run 16 base route    GDS           +1.11        0.0          not read   0         0 router   not read              ``run16.rst``
top, run 16 sign-off      sign-off      +0.251       0.0          +0.023     n/a       drc pass   50.76% of spine       ``run16.rst``
lane, run 17 base route   GDS           +0.33        0.0          not read   0         0 router   53.39% of core        ``run17.rst``
lane, run 17 sign-off     sign-off      +0.487       0.0          +0.149     n/a       drc pass   53.58% of core        ``run17.rst``
top, run 17 base route    GDS           +0.57        0.0          not read   0         0 router   not read              ``run17.rst``
top, run 17 sign-off      sign-off      +0.308       0.0          +0.009     n/a       drc pass   50.65% of spine       ``run17.rst``
========================= ============= ============ ============ ========== ========= ========== ===================== ===========================

The row "lane, WEIGHT_BITS 6" is the lane flow of a CI run on a clean checkout at commit
45ad584: 33,573 logic cells, 4,568 flops and 2,094 buffers in synthesis, three
chains of 1,509, 1,509 and 1,507 flops, and the floorplan and scan check
passing every item. The top's synthesis in the same run counted 16,031 logic
cells, 6,738 flops and 911 buffers.

The CI run at bfaed56, with the walker's spare command entry, counted 34,521
logic cells and 4,760 flops in the lane and placed three chains of 1,569
flops. Its worst paths are again the walker multiplier's operand select
(``u_row_walker/u_multiplier/sum_row[19]``, -2.05 ns).

The overflow of the first two lane rows is the global placer's routability
estimate (73 of about 49,000 tiles). The top's overflow figure is the total
of the router's congestion report at its fifteenth extra iteration. The DRC
count of a routed run is the detailed router's final count; "drc pass" is
sign-off's drc check on the GDS. The first lane sign-off's TNS is the sum of
its 90 failing setup endpoints, and its hold the fast corner's. The top's first
sign-off gives the sum over its 128 failing setup endpoints in func, and its
worst hold of any mode, which is in shift at the slow corner.
Run 9's sign-off row gives the sum over its 23 failing setup endpoints and
its worst hold of any mode, in shift at the fast corner. Runs 10 to 14
are ``make signoff`` from a clean checkout; run 10's sign-off row gives the
sum over its 11 failing setup endpoints and its worst hold, at the fast
corner. The rows of runs 12 and 13 are their ECO databases; run 13's top fails
its sign-off on one port's capacitance and on the record.

``signoff.csv`` is written by ``signoff run ... --record`` and holds the
figures that later runs are compared with. Its lane rows come from the lane's
sign-off and its top rows from the top's sign-off, both with ``--record``,
on run 17's final databases (``run17.rst``).

Pictures: ``vsc_route.png`` (the routed top of run 17 after its third ECO round and its antenna round, lanes drawn from their abstract), ``vsc_congestion_run15.png`` (global-route demand over capacity by layer of run 15's top, from ``make channel-congestion``), ``vsc_congestion.png`` (global-route demand over capacity by layer of try F at the frozen outline, ``top_outline.rst``, from ``scripts/channel_congestion.py``), ``vsc_lane_route.png`` (the routed lane of run 17 after its ECO and antenna round), ``vsc_lane_place.png`` (lane after placement, SRAM strips north
and south, pins on the east edge) and ``vsc_place.png`` (top after placement,
the spine and the top's TopMetal2 straps; the lanes are drawn from their
abstract, which has no cells). Both were drawn by ``scripts/layout_picture.py``
from a DEF of the placed database.
