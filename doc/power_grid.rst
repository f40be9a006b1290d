Power grid
==========

The block has one supply, ``VDD`` at 1.20 V, and its ground ``VSS``. Each lane
has its own grid up to TopMetal1, whose vertical straps are the lane's supply
pins. The top adds its own grid in the spine and a TopMetal2 mesh over the
whole die, made of horizontal straps and six vertical trunks. Supply enters
only at the ends of the trunks, three taps per rail on the north edge and
three on the south edge.

Lane grid
---------

``flow/vsc_lane/pdn.tcl`` defines the lane grid and a macro grid for the four
SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 22 36

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Extent and role
   * - Metal1
     - horizontal
     - 0.44
     - 3.78 (rows)
     - followpins of every row
   * - Metal5
     - horizontal
     - 2.0
     - 25.2 a pair, VSS 12.6 above VDD
     - over each macro only, crossing its Metal4 pins ``VDD!``,
       ``VDDARRAY!`` and ``VSS!``
   * - TopMetal1
     - vertical
     - 5.0
     - 50.4 a pair, VSS 25.2 east of VDD
     - whole lane height, the lane's supply pins

The followpins join TopMetal1 through via stacks at every crossing, the
macros' Metal4 pins join the Metal5 straps, and the Metal5 straps join
TopMetal1. ``VDD!`` and ``VDDARRAY!`` both connect to ``VDD``.

``VDD!`` covers only the 47.0 um of each macro next to its pin edge, and
``VDDARRAY!`` the rest. The Metal5 pair pitch of 25.2 um is below that height,
so every macro has at least one ``VDD`` strap across its ``VDD!`` pins and
several across ``VDDARRAY!``.

The channel carries no Metal5 or Metal3 supply wire. Metal5 runs parallel to
the followpins, so straps there would join them nowhere and would only take
the tracks of the pins and of the signals to the spine. The channel's only
supply shapes on Metal2 to Metal5 are the landing pads of the via stacks
under the TopMetal1 straps.

A corridor of 100 um at the lane's middle (x = 645.28 to 745.28 um in the
lane) holds no lane TopMetal1. The top draws its column trunks and their
bridges there. The corridor is an obstruction while the lane grid is built
(``flow/vsc_lane/corridor.tcl`` removes it afterwards), and the lane's
abstract view keeps no TopMetal1 obstruction.

Top grid
--------

``flow/vsc/pdn.tcl`` defines the spine grid and joins the lanes, and
``flow/vsc/trunks.tcl`` draws the trunks, the bridges and the taps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 22 36

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Extent and role
   * - Metal1
     - horizontal
     - 0.44
     - 3.78 (rows)
     - followpins in the two logic strips of the spine
   * - TopMetal1
     - vertical
     - 5.0
     - 50.4 a pair
     - spine logic strips, outside the trunk corridor
   * - TopMetal1
     - vertical
     - 5.0
     - one under each spine trunk
     - VSS under the VDD trunk, VDD under the VSS trunk
   * - TopMetal2
     - horizontal
     - 10.0
     - 75.6 a pair, VDD at y = 18.9 + 75.6 k, VSS 37.8 above
     - whole die width
   * - TopMetal2
     - vertical
     - 40.0, two stripes of 17.5 with a 5.0 slit
     - six trunks
     - whole die height, tap to tap

The horizontal TopMetal2 straps join the spine's TopMetal1 and every lane's
TopMetal1 pins at each crossing of the same rail. A lane's TopMetal1 strap
therefore meets a strap of its own rail every 75.6 um and carries only its own
lane's current between two crossings, never current from the taps to the
middle of the die.

The spine keeps its TopMetal1 out of the bus band and out of a corridor of
80 um on each side of it, and puts no rows in the band, so the band holds no
supply via. The corridor's rows would then reach the rail of the far trunk
only along up to 80 um of Metal1 followpin, and the first top build had its
worst VSS drop there, twice the drop around it. Under each spine trunk a
5 um TopMetal1 stripe of the other rail therefore runs the whole die height,
with the grid's via stacks down to every followpin of its rail. It is a copy
of the grid's nearest TopMetal1 stripe of that rail without its TopVia2 cuts,
which would reach the trunk above, and it joins the bridges under the trunk. The channels between the lanes have no rows and no supply metal
below TopMetal2.

Trunks and bridges
~~~~~~~~~~~~~~~~~~

Each rail has three trunks, one over the middle of each lane column and one
beside the bus band. A horizontal strap and a vertical trunk of the same rail
merge where they cross. A strap of one rail would short to a trunk of the other
on TopMetal2, so no two rails may cross on one layer.

The trunks stay whole along their length, because they carry the current
from the taps to the middle of the die. Each is drawn as two stripes of
17.5 um with a 5 um slit between them, since the kit allows no more than
30 um of TopMetal2 without a slit (Slt.c.TM2) and wide TopMetal2 lines need
5 um of space (TM2.bR). The slit stops at the taps. Where a strap meets a trunk of the other rail, the strap is
cut 6 um short of the trunk on each side and bridged on TopMetal1 under the
trunk, with a 6 um landing and a TopVia2 array at each end. A bridge carries
only the strap's local current, from a trunk of its rail to the lane half on
the far side of the other rail's trunk. Breaking the trunks instead would put
48 bridges in series on every trunk. Each would be about 0.09 ohm (two arrays
of 60 TopVia2 cuts at 2.2 ohm a cut and 34 um of TopMetal1), 4.4 ohm in all,
against 1.51 ohm for the whole unbroken trunk.

Over a lane the bridges lie in the lane's corridor, at least 13.6 um from the
nearest lane TopMetal1 pin. In the spine the trunks stand 20 um off the band,
so the bridges end at least 8 um short of it.

.. list-table::
   :header-rows: 1
   :widths: 24 14 30 32

   * - Trunk
     - Rail
     - x (um)
     - Crosses
   * - west column
     - VDD
     - 650.28 to 690.28
     - lanes 0 and 1, west channel
   * - west column
     - VSS
     - 700.28 to 740.28
     - lanes 0 and 1, west channel
   * - spine
     - VDD
     - 1,538.40 to 1,578.40
     - spine, west of the band
   * - spine
     - VSS
     - 1,698.56 to 1,738.56
     - spine, east of the band
   * - east column
     - VDD
     - 2,536.68 to 2,576.68
     - lanes 2 and 3, east channel
   * - east column
     - VSS
     - 2,586.68 to 2,626.68
     - lanes 2 and 3, east channel

Taps
~~~~

The taps are the last 14 um of each trunk at the die edge, drawn whole
across the trunk's 40 um. At 14 um they need no slit, and a strap that
touches one leaves less than 30 um of solid metal. They are the
block's only supply pins (TopMetal2) and the only sources of its IR analysis.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Rail
     - Position
     - South tap (um)
     - North tap (um)
   * - VDD
     - west column
     - 650.28, 0 to 690.28, 14
     - 650.28, 3,639.58 to 690.28, 3,653.58
   * - VDD
     - spine
     - 1,538.40, 0 to 1,578.40, 14
     - 1,538.40, 3,639.58 to 1,578.40, 3,653.58
   * - VDD
     - east column
     - 2,536.68, 0 to 2,576.68, 14
     - 2,536.68, 3,639.58 to 2,576.68, 3,653.58
   * - VSS
     - west column
     - 700.28, 0 to 740.28, 14
     - 700.28, 3,639.58 to 740.28, 3,653.58
   * - VSS
     - spine
     - 1,698.56, 0 to 1,738.56, 14
     - 1,698.56, 3,639.58 to 1,738.56, 3,653.58
   * - VSS
     - east column
     - 2,586.68, 0 to 2,626.68, 14
     - 2,586.68, 3,639.58 to 2,626.68, 3,653.58

Sizing
------

The widths are set from the sheet resistances and DC limits of the
technology LEF. The peak-workload power has not been measured yet, so the
currents below are the largest each part can carry within its limit, not
measured loads.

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
   * - Metal5
     - 0.103 ohm
     - 2 mA/um
     - 1.4 mA/um
   * - TopVia2
     - 2.2 ohm
     - see LEF
     -
   * - Via1 to Via4
     - 20 ohm
     - 0.4 mA
     - 0.28 mA

A trunk's two stripes hold 35 um of metal, 0.41 mohm/um or 1.51 ohm over
the die height. Fed from both ends with its load spread evenly, its largest
drop lies at mid-height and is I R / 8 = 0.189 ohm x I, where I is the trunk's
whole current. The top's share of 9.6 mV at peak then allows 51 mA a trunk,
152 mA a rail for its three trunks (183 mW at 1.20 V), before counting the
horizontal straps and the lanes' TopMetal1 that lie in parallel. At 70% of
the DC limit a trunk carries 392 mA. The summed drop of both levels must still be checked on the routed
grids against the measured peak power, and the trunk width raised if the
measured peak exceeds these figures.

In a lane, a cell row is fed from a via stack every 50.4 um along each rail,
so no cell is more than 25.2 um of followpin from its stack. The four cut
levels of a stack are the largest resistance in that path.
