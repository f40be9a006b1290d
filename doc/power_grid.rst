Power grid
==========

The block has one supply, ``VDD`` at 1.20 V, and its ground ``VSS``. Each lane
has its own grid up to TopMetal1, whose vertical straps are the lane's supply
pins. The top adds a grid in the spine and a TopMetal2 mesh over the whole
die, made of horizontal straps and six vertical trunks. Supply enters only at
the ends of the trunks, three taps per rail on the north edge and three on the
south edge.

Every position below is derived from the grid scripts at the outline fixed at
RTL freeze: lane 1,390.56 x 1,780.38 um (core 4.80, 3.78 to 1,385.76,
1,776.60) and die 3,253.92 x 3,600.66 um. The scripts find the lanes, the
macros and the band by query, so the grid follows the outline. How the scripts
draw was read from the routed databases of run 10, and the grid of run 11 at
the frozen outline was listed by ``scripts/grid_table.tcl`` into the
hand-off (``LEVEL_grid.txt``, 14 wire rows and 112 via-array rows for the
lane, 71 and 76 for the top). Positions are centres in um, in the
coordinates of the level named.

Lane grid
---------

``flow/vsc_lane/pdn.tcl`` defines the lane grid and a macro grid for the four
SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 54

   * - Layer
     - Direction
     - Width
     - Pitch
     - Positions and extent
   * - Metal1
     - horizontal
     - 0.44
     - 7.56 a rail
     - followpins of the 253 rows of the channel, ``VSS`` at y = 412.02 to
       1,364.58 and ``VDD`` at y = 415.80 to 1,368.36, x = 4.80 to 1,385.76
   * - Metal5
     - horizontal
     - 2.0
     - 25.2 a rail
     - over each macro only, ``VSS`` 6.30 above the macro's lower edge and
       ``VDD`` 12.60 above each ``VSS`` strap, 16 ``VSS`` and 15 ``VDD``
       straps a macro
   * - TopMetal1
     - vertical
     - 5.0
     - 50.4 a rail
     - ``VSS`` at x = 17.40 + 50.4 k, ``VDD`` 25.20 east of each ``VSS``
       strap, y = 3.56 to 1,776.82, none in the trunk corridor

The macro straps lie at the following heights.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Strip
     - Macro rows (y)
     - ``VSS`` straps (y)
     - ``VDD`` straps (y)
   * - south (MX)
     - 3.78 to 389.15
     - 10.08 to 388.08
     - 22.68 to 375.48
   * - north (R0)
     - 1,391.04 to 1,776.41
     - 1,397.34 to 1,775.34
     - 1,409.94 to 1,762.74

The ``VDD`` Metal5 straps run from x = 10.945 to 684.145 over the west macros
and from 705.985 to 1,379.185 over the east macros, and the ``VSS`` straps
from 14.900 to 675.305 and from 714.825 to 1,380.700.

The followpins join TopMetal1 through a via stack at every crossing with a
pin of their rail: Via1 to Via4 arrays of 1 x 12 cuts, a Metal5 pad of
4.80 x 0.62 um and a TopVia1 array of 1 x 5 cuts. The macros' Metal4 pins join
the Metal5 straps through Via4 arrays of 4 x 9 and 4 x 6 cuts, and the Metal5
straps join every TopMetal1 pin of their rail through a TopVia1 array of
1 x 5 cuts. ``VDD!`` and ``VDDARRAY!`` both connect to ``VDD``.

``VDD!`` covers only the 47.0 um of each macro next to its pin edge, and
``VDDARRAY!`` the rest. The Metal5 pitch of 25.2 um is below that height, so
every macro has at least one ``VDD`` strap across its ``VDD!`` pins and
several across ``VDDARRAY!``.

The channel carries no Metal5 or Metal3 supply wire. Metal5 runs parallel to
the followpins, so straps there would join them nowhere and would only take
the tracks of the pins and of the signals to the spine. The channel's only
supply shapes on Metal2 to Metal5 are the pads and landings of the via stacks
under the TopMetal1 pins.

Lane pins
~~~~~~~~~

The lane's supply pins are its TopMetal1 straps, 5.0 um wide, from y = 3.56
to 1,776.82. The abstract view keeps no TopMetal1 obstruction, so the top can
draw its bridges between them.

.. list-table::
   :header-rows: 1
   :widths: 12 16 52 20

   * - Rail
     - Count
     - x in the lane
     - Pitch
   * - ``VSS``
     - 26
     - 17.40 to 622.20 and 773.40 to 1,378.20
     - 50.4
   * - ``VDD``
     - 24
     - 42.60 to 597.00 and 798.60 to 1,353.00
     - 50.4

Trunk corridor
~~~~~~~~~~~~~~

A corridor of 100 um at the lane's middle (x = 645.28 to 745.28 in the lane,
``TRUNK_CORRIDOR``) is a TopMetal1 obstruction while the lane grid is built,
and ``flow/vsc_lane/corridor.tcl`` removes it afterwards. The grid therefore
leaves out the ``VSS`` pins at 672.60 and 723.00 and the ``VDD`` pins at
647.40 and 697.80, which the corridor covers, and the ``VDD`` pin at 748.20,
which would end 0.42 um from it. The lane's TopMetal1 is then
absent from x = 624.70 to 770.90, and the top draws its column trunks and
their bridges over that gap.

Top grid
--------

``flow/vsc/pdn.tcl`` defines the spine grid and joins the lanes, and
``flow/vsc/trunks.tcl`` draws the trunks, the bridges and the taps. The lanes
sit at x = 0 (R0) and x = 1,863.36 (MY), and at y = 0 and 1,820.28. A lane pin
at x in the lane lies at x in the west column and at 3,253.92 - x in the east
column. The spine spans x = 1,390.56 to 1,863.36, the bus band 1,586.88 to
1,667.04, and the two logic strips are 196.32 um wide on either side of the
band.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 54

   * - Layer
     - Direction
     - Width
     - Pitch
     - Positions and extent
   * - Metal1
     - horizontal
     - 0.44
     - 7.56 a rail
     - followpins of the 952 rows of the two logic strips, ``VSS`` at
       y = 0 to 3,598.56 and ``VDD`` at y = 3.78 to 3,594.78
   * - TopMetal1
     - vertical
     - 5.0
     - 50.4 a rail
     - ``VSS`` at x = 12.60 + 50.4 k and ``VDD`` 25.20 east of it, in the
       logic strips outside the trunk corridors: ``VDD`` at 1,398.60,
       1,449.00, 1,499.40, 1,751.40, 1,801.80 and 1,852.20, ``VSS`` at
       1,423.80, 1,474.20, 1,776.60 and 1,827.00, the whole die height
   * - TopMetal1
     - vertical
     - 5.0
     - one a trunk
     - ``VSS`` at x = 1,546.88 under the spine's ``VDD`` trunk and ``VDD`` at
       1,707.04 under its ``VSS`` trunk, with stacks on every fourth rail of
       their net (30.24 um)
   * - TopMetal2
     - horizontal
     - 10.0
     - 75.6 a rail
     - ``VSS`` at y = 18.90 + 75.6 k (48 straps, to 3,572.10) and ``VDD``
       37.80 above each (47 straps, 56.70 to 3,534.30), the whole die width,
       cut at the trunks of the other rail
   * - TopMetal2
     - vertical
     - 40.0
     - six trunks
     - two stripes of 17.5 um with a 5.0 um slit from y = 14 to 3,586.66,
       solid taps of 14 um at both ends

The spine's TopMetal1 stays out of the lanes, out of the bus band and out of
a corridor of 80 um on each side of the band (x = 1,506.88 to 1,747.04) while
the grid is built. The ``VDD`` stripe at 1,751.40 ends 1.86 um from that
corridor, which is more than the TopMetal1 spacing of 1.64 um, so it is kept.

The horizontal TopMetal2 straps join the spine's TopMetal1 and every lane's
TopMetal1 pins at each crossing of the same rail, through TopVia2 arrays of
5 x 2 cuts. A pin of a south lane (y = 3.56 to 1,776.82) meets 24 ``VSS``
straps (18.90 to 1,757.70) or 23 ``VDD`` straps (56.70 to 1,719.90), and a
pin of a north lane (y = 1,823.84 to 3,597.10) meets 24 ``VSS`` straps
(1,833.30 to 3,572.10) or 23 ``VDD`` straps (1,871.10 to 3,534.30). The
``VDD`` strap at 1,795.50 crosses the channels. A lane's TopMetal1 pin
therefore meets a strap of its own rail every 75.6 um and carries only its own
lane's current between two crossings.

The stripes under the spine trunks are there because the spine's rows between
the corridor edge and the band would otherwise reach the rail of the far
trunk only along up to 80 um of Metal1 followpin. The first top build had its
worst ``VSS`` drop there, twice the drop around it. Each stripe is a copy of
the grid's nearest TopMetal1 stripe of its rail, moved under the trunk,
without the TopVia2 arrays that would reach the trunk above, and it joins the
bridges under that trunk. The channels between the lanes have no rows and no
supply metal below TopMetal2.

Trunks
~~~~~~

Each rail has three trunks, one over the middle of each lane column and one
20 um off the bus band. The column trunks stand 5 um either side of the column
centre (x = 695.28 and 2,558.64), ``VDD`` to the west. The spine trunks stand
20 um west and east of the band, ``VDD`` to the west.

.. list-table::
   :header-rows: 1
   :widths: 22 12 24 42

   * - Trunk
     - Rail
     - x
     - Stripe centres (x)
   * - west column
     - ``VDD``
     - 650.28 to 690.28
     - 659.03 and 681.53
   * - west column
     - ``VSS``
     - 700.28 to 740.28
     - 709.03 and 731.53
   * - spine
     - ``VDD``
     - 1,526.88 to 1,566.88
     - 1,535.63 and 1,558.13
   * - spine
     - ``VSS``
     - 1,687.04 to 1,727.04
     - 1,695.79 and 1,718.29
   * - east column
     - ``VDD``
     - 2,513.64 to 2,553.64
     - 2,522.39 and 2,544.89
   * - east column
     - ``VSS``
     - 2,563.64 to 2,603.64
     - 2,572.39 and 2,594.89

The trunks stay whole along their length, because they carry the current
from the taps to the middle of the die. Each is drawn as two stripes with a
slit, since the kit allows no more than 30 um of TopMetal2 without a slit
(Slt.c.TM2), and the slit is 5 um, the spacing of wide TopMetal2 lines
(TM2.bR). A horizontal strap of the same rail runs through the trunk and
merges with it.

Bridges
~~~~~~~

A strap of one rail would short to a trunk of the other on TopMetal2. Each
strap is therefore cut 6 um short of every trunk of the other rail and
bridged on TopMetal1 under it. A bridge is as wide as the strap (10 um) and
64 um long, with a 6 um landing at each end that holds a TopVia2 array of
3 x 5 cuts at a pitch of 1.96 um.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - Rail
     - Under trunk
     - Bridge (x)
     - Count and y
   * - ``VSS``
     - west column ``VDD``
     - 638.28 to 702.28
     - 48, at the ``VSS`` straps
   * - ``VSS``
     - spine ``VDD``
     - 1,514.88 to 1,578.88
     - 48, at the ``VSS`` straps
   * - ``VSS``
     - east column ``VDD``
     - 2,501.64 to 2,565.64
     - 48, at the ``VSS`` straps
   * - ``VDD``
     - west column ``VSS``
     - 688.28 to 752.28
     - 47, at the ``VDD`` straps
   * - ``VDD``
     - spine ``VSS``
     - 1,675.04 to 1,739.04
     - 47, at the ``VDD`` straps
   * - ``VDD``
     - east column ``VSS``
     - 2,551.64 to 2,615.64
     - 47, at the ``VDD`` straps

The horizontal TopMetal2 pieces that remain are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Rail
     - Strap pieces (x)
   * - ``VSS``
     - 0 to 644.28, 696.28 to 1,520.88, 1,572.88 to 2,507.64,
       2,559.64 to 3,253.92
   * - ``VDD``
     - 0 to 694.28, 746.28 to 1,681.04, 1,733.04 to 2,557.64,
       2,609.64 to 3,253.92

A bridge carries only the strap's local current, from a trunk of its rail to
the lane half on the far side of the other rail's trunk. Broken trunks would
instead put a bridge in series at every crossing strap. A bridge is about
0.42 ohm (two arrays of 15 TopVia2 cuts at 2.2 ohm a cut, and 58 um of
10 um TopMetal1 between the landing centres), so the 47 or 48 straps that cross a
trunk would add about 20 ohm, against 1.49 ohm for the whole trunk.

Over a lane the bridges lie in the gap that the corridor leaves between the
lane's pins, at least 13.58 um from the nearest pin (lane x = 624.70 to
638.28 in the west column, mirrored in the east). In the spine the trunks
stand 20 um off the band, so the bridges end 8 um short of it and no via lands
in the band.

Taps
~~~~

The taps are the last 14 um of each trunk at the die edge, drawn whole
across the trunk's 40 um. At 14 um they need no slit. They are the block's
supply pins on TopMetal2 and the only sources of its IR analysis, which takes
them at the positions below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 28 28

   * - Rail
     - Trunk
     - Centre x
     - South tap (x, y)
     - North tap (x, y)
   * - ``VDD``
     - west column
     - 670.28
     - 650.28 to 690.28, 0 to 14
     - 650.28 to 690.28, 3,586.66 to 3,600.66
   * - ``VDD``
     - spine
     - 1,546.88
     - 1,526.88 to 1,566.88, 0 to 14
     - 1,526.88 to 1,566.88, 3,586.66 to 3,600.66
   * - ``VDD``
     - east column
     - 2,533.64
     - 2,513.64 to 2,553.64, 0 to 14
     - 2,513.64 to 2,553.64, 3,586.66 to 3,600.66
   * - ``VSS``
     - west column
     - 720.28
     - 700.28 to 740.28, 0 to 14
     - 700.28 to 740.28, 3,586.66 to 3,600.66
   * - ``VSS``
     - spine
     - 1,707.04
     - 1,687.04 to 1,727.04, 0 to 14
     - 1,687.04 to 1,727.04, 3,586.66 to 3,600.66
   * - ``VSS``
     - east column
     - 2,583.64
     - 2,563.64 to 2,603.64, 0 to 14
     - 2,563.64 to 2,603.64, 3,586.66 to 3,600.66

The grid generator also marks as pins the last 2 um of every horizontal
TopMetal2 strap on the east and west edges (x = 0 to 2 and 3,251.92 to
3,253.92). These 96 ``VSS`` and 94 ``VDD`` shapes appear in the block's LEF
and database beside the taps. They are the ends of the straps, not supply
entries, and the IR analysis does not feed the grid there.

Sizing
------

The widths are set from the sheet resistances and DC limits of the
technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layer or cut
     - Sheet or cut resistance
     - DC limit
     - 70% of limit
   * - TopMetal2
     - 0.0145 ohm
     - 16 mA/um
     - 11.2 mA/um
   * - TopMetal1
     - 0.021 ohm
     - 15 mA/um
     - 10.5 mA/um
   * - Metal1 to Metal5
     - 0.135 and 0.103 ohm
     - 1 and 2 mA/um
     - 0.7 and 1.4 mA/um
   * - TopVia2
     - 2.2 ohm
     - 10 mA a cut
     - 7 mA a cut
   * - TopVia1
     - 4.0 ohm
     - 1.4 mA a cut
     - 0.98 mA a cut
   * - Via1 to Via4
     - 20 ohm
     - 0.4 mA a cut
     - 0.28 mA a cut

A trunk's two stripes hold 35 um of metal, 0.41 mohm/um or 1.49 ohm over the
die height. Fed from both ends with its load spread evenly, its largest drop
lies at mid-height and is I R / 8 = 0.186 ohm x I, where I is the trunk's
whole current. The top's share of 9.6 mV at peak then allows 51 mA a trunk
and 154 mA a rail before counting the horizontal straps and the lanes'
TopMetal1 that lie in parallel. At 70% of the DC limit a trunk carries
392 mA.

In a lane, a cell row is fed from a via stack every 50.4 um along each rail,
so no cell is more than 25.2 um of followpin from its stack. The four cut
levels of a stack are the largest resistance in that path.

The grid was analysed on run 17's final databases at the frozen outline (the
lane's ECO with its antenna round and the top's third ECO round with its
antenna round, ``runs/run17.rst``), by sign-off's ir group and
``make ir-sum`` and ``make em-check``. The peak window drew 240.3 mW at the
top. The figures rest on
typical-corner power and, at the top, on the lanes' abstract views, so they
are estimates. The SRAMs' internal grid is not in the analysis, and their
power comes from their Liberty models.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run 17, frozen outline
     - ``VDD``
     - ``VSS``
     - Limit
   * - lane drop at peak
     - 0.684 mV
     - 0.461 mV
     - 9.6 mV
   * - top drop at peak
     - 7.660 mV
     - 8.220 mV
     - 9.6 mV
   * - sum at 1.25 times peak
     - 10.430 mV (0.869%)
     - 10.851 mV (0.904%)
     - 24 mV (2.0%)
   * - worst strap or via at 1.25 times peak
     - 32.1% (Metal1 rail in the spine)
     - 40.8% (Metal1 rail in the spine)
     - 70%
