Floorplan
=========

The block is a near-square die of 3,253.92 x 3,600.66 um (aspect 1.11). Four
copies of the lane partition stand in two columns on either side of a
north-south spine that holds all top-level logic. Every size below is the one
the flow scripts draw. Sizes derived from synthesis are marked as measured,
and they follow the RTL as of the last synthesis, so they are rederived at RTL
freeze.

Lane
----

A lane is 1,390.56 x 1,780.38 um, the outline fixed at RTL freeze. Its core
is inset 4.8 um on the east and west edges and 3.78 um on the north and south
edges, and holds 469 rows of 3.78 um.

Memory strips
~~~~~~~~~~~~~

The four ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` macros (685.49 x 385.37 um) form
two strips of two macros side by side. ``flow/vsc_lane/macros.tcl`` finds them
by their master, sorts them by instance name and places them on the site and
row grid.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Instance
     - Orientation
     - Origin (um)
     - Strip
   * - ``u_window/g_bank[0].u_sram/u_macro``
     - R0
     - 4.80, 1,391.04
     - north, west
   * - ``u_window/g_bank[1].u_sram/u_macro``
     - R0
     - 699.84, 1,391.04
     - north, east
   * - ``u_window/g_bank[2].u_sram/u_macro``
     - MX
     - 4.80, 3.78
     - south, west
   * - ``u_window/g_bank[3].u_sram/u_macro``
     - MX
     - 699.84, 3.78
     - south, east

All macro signal pins lie on one long edge on Metal2. The north strip is R0
and the south strip MX, so both rows of pins face the logic channel between
the strips, which runs from 389.15 to 1,391.04 um. A slot of 9.55 um separates
the two macros of a strip.

Keep-outs
~~~~~~~~~

``flow/vsc_lane/keepouts.tcl`` draws the keep-outs once the macros are placed.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Keep-out
     - Layers
     - Extent
   * - placement blockage
     - cells
     - each strip, its slot and a 20 um band in front of the pins
   * - routing obstruction
     - Metal1 to Metal4
     - each strip across the core, stopping 1 um short of the pin edge
   * - row cut
     - rows
     - 10 um beside and 20 um beyond each macro

Signals therefore cross a strip on Metal5 alone. The cells occupy the channel
from 409.15 to 1,371.04 um, 961.89 um high.

Antenna diodes
~~~~~~~~~~~~~~

The kit's antenna rules count the metal joined to a gate before any
diffusion joins it, summed over the layers. The router does not see the wire
inside an SRAM's input (up to 41% of the limit by the macro's LEF), so such a
net can break the rule in the GDS while the flow's antenna check passes it,
and a gate inside a macro cannot be mended once routed. Before detailed
placement, ``flow/vsc_lane/antennas.tcl`` gives every SRAM input pin a
diffusion in the first row in front of the pin's 20 um band:

- its tie cell, where a tie cell alone drives the pin. The tie's output
  diffusion (0.39 um2 in ``sg13g2_tiehi``, 0.30 um2 in ``sg13g2_tielo``,
  measured in the kit's cell GDS) is over the deck's 0.16 um2 and joins the
  net on Metal1, as a diode's does;
- an ``sg13g2_antennanp`` on every other SRAM input.

Gates of standard cells get no diode before routing: the antenna round below
mends any that the routed GDS shows over the limit.

The lane's ECO ends with antenna rounds (``make lane-eco-antennas``): the
strict antenna check (``make antenna-strict-lane``, Verification, Checks on
the routed levels) reads the ECO's GDS, and a diode goes beside each cell
that it finds over the limit, on each of its input nets, whose wires are
then routed again. A gate inside an SRAM cannot take a diode beside it:
there a ``sg13g2_buf_2`` goes in front of the SRAM input pin nearest the
gate in x, in the first row past the pin's band, and drives that pin alone,
so that the buffer's output diffusion joins the pin's short net on Metal1
and the long route ends at the buffer's input. A second round follows a
first that changed anything. The top does the same after its last ECO round
(``make top-eco-antennas``).

Outline
~~~~~~~

The width is set by the strips, since two macros and the slot fill a core
1,380.96 um wide. The height comes from the measured cell area at a
utilization of 53%, counted as standard-cell area (fill and decap excluded)
over the core less the four macro footprints.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item (measured at synthesis)
     - Area
   * - 45,207 logic cells, 2,075 buffers and 18 ties
     - 0.587 mm2
   * - scan flops, 4,530 at 14.5 um2 each over a plain flop
     - 0.066 mm2
   * - clock tree, repair and hold buffers, 15%
     - 0.098 mm2
   * - cells after the tree
     - 0.751 mm2
   * - area for cells at 53%
     - 1.417 mm2
   * - four macro footprints
     - 1.057 mm2
   * - core height at 1,380.96 um wide
     - 1,791 um

The derived height needs 474 rows. At RTL freeze the core was set to 469 rows
(1,772.82 um) from the routed area of the frozen RTL (Specification, section
RTL freeze). The buffers from synthesis are removed at the floorplan, and
their area stands in for part of the repair at placement. Placement then gave
48.4% (53,124 cells), which leaves 4.6 points for the clock tree and hold
buffers.

Pins
~~~~

``flow/vsc_lane/pins.tcl`` places all 434 signal pins on the east edge, which
faces the spine. The east-column lanes are mirrored by the top, so their pins
face west there. The pins lie within the cell span of the channel (409.15 to
1,371.04 um), one every 1.68 um (four Metal3 tracks), alternating between
Metal3 and Metal5. The lane draws no supply metal on Metal5 in the channel,
so every slot is free on both layers. Six empty slots separate the groups.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Group, south to north
     - Ports
     - Pins
   * - ``lvox_``
     - voxels to the merger and the credit back
     - 44
   * - ``ctl_``
     - start, ownership, window base, fill and release handshakes, busy
     - 42
   * - ``win_``
     - window writes
     - 45
   * - clock and test
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - 4
   * - ``cfg_``
     - configuration snapshot
     - 257
   * - ``bist_``
     - BIST controls and fail flags
     - 38
   * - scan
     - ``scan_in[2:0]``, ``scan_out[2:0]``
     - 6

Every lane port is registered inside the lane, and the top registers its side
too. Each side therefore has one register and the wire between the pin and
the other side's register. The lane constraints give 4.0 ns of the 10 ns
``core_clk`` period to the outside in both directions, which leaves 5.7 ns
after uncertainty to the lane's own pin-to-register paths. The top's paths to
a lane pin must then fit in 4.0 ns, including the run across the spine to the
far lane of a shared ``cfg_`` or ``bist_`` bundle.

The reset ``core_rst_n`` has no register at the lane pin, so the 10 ns bound
on the reset trees (Integration notes, Ports and budgets) is shared instead. The top brings it
to each lane's pin within 3.5 ns of the ideal clock edge, through the test
bypass from the port and from the releasing synchronizer, and the lane's tree
takes the other 6.5 ns with its flops' recovery time. Each level's
constraints hold its own part in every mode, and the lane's timing views carry
no check on the pin. Flat timing across the levels (``make flat-timing``)
holds the whole path to the 10 ns.

Top
---

Lanes
~~~~~

The top reads the lane as an abstract view with one timing view a corner,
which ``make lane-views`` writes from the lane database in a session of its
own for each corner. ``flow/vsc/lanes.tcl`` finds the four lanes by their
master and places lane q in column q / 2, north when q is even. The east
pair is mirrored about the y axis, so every lane's pins face the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Position
     - Orientation
     - Origin (um)
   * - ``u_lane0``
     - north-west
     - R0
     - 0, 1,820.28
   * - ``u_lane1``
     - south-west
     - R0
     - 0, 0
   * - ``u_lane2``
     - north-east
     - MY
     - 1,863.36, 1,820.28
   * - ``u_lane3``
     - south-east
     - MY
     - 1,863.36, 0

The channel between the two lanes of a column is 39.9 um high, which is
95 tracks of 0.42 um. Every lane origin then lies on the top's Metal3 and
Metal5 track grid, so the lane pins fall on the top's tracks.

Spine
~~~~~

The spine is 472.80 um wide and spans the die height. Its middle 80.16 um is
the band of the beam-sum bus, which holds no rows, no cells and no supply
vias. The two logic strips of 196.32 um (409 sites) on either side hold the
top's rows. The width comes from the cell area after the tree of the frozen
RTL at the 50% target (Specification, section RTL freeze), rounded so that
each strip is a whole number of sites. The channels hold no rows, so they
carry only wires.

During global placement ``flow/vsc/regions.tcl`` fences every movable cell of
``u_regs``, ``u_input_fifo``, ``u_distributor`` and ``u_bist_sequencer`` into
the spine north of the channels' south edge (y = 1,780.38 um), and removes
the fence before legalization, so the merger and the output FIFO take the
south half. The ``cfg_`` bundle, which one register drives to all four
lanes, and the bus take about half of the vertical tracks at every cut, and
with every module straddling mid-height the global route overflowed there.
After the repair at global route the south strips are 65.6% full and the
north strips 35.6%, 50.4% over the whole spine (try F in the run record
"Outline at RTL freeze").

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item (measured at synthesis)
     - Area
   * - 15,990 logic cells, 944 buffers and 16 ties
     - 0.389 mm2
   * - scan flops, 5,906 at 14.5 um2 each over a plain flop
     - 0.086 mm2
   * - clock tree, repair and hold buffers, 15%
     - 0.071 mm2
   * - cells after the tree
     - 0.546 mm2
   * - area for cells at 50%
     - 1.092 mm2
   * - logic width over the 3,600.66 um spine height
     - 303 um

The two flop stages of the beam-sum bus are fixed by ``flow/vsc/keepouts.tcl``
before placement, each in the 60 um of the logic strips next to the band on
both sides, with every other cell slot left empty for repair and hold buffers.
The first stage (``u_passthrough/stage1_*``) takes rows 441 to 510 at
mid-height, and the second (the flops that drive ``bsum_out_``) rows 882 to
951 at the north end. Each stage then spans half the block, so the bus crosses
in exactly two cycles.

The strips are sized from the measured area after the tree rather than from
the estimate above. The first pass was drawn from the estimate, with two
strips of 313 sites (300.48 um of logic) in a 380.64 um spine, and its clock
tree, repair and 1,258 hold buffers took the top's cells to 734,429 um2, 34%
more than the estimate, and 66.9% of the spine less the band. Its global route
overflowed (run record "First top route: the spine overflows"). The strips
were then widened to 207.84 um each (415.68 um of logic), and the spine was
495.84 um in the builds up to run 10. At RTL freeze the strips were set to
196.32 um each (392.64 um), which holds the area after the tree of the frozen
RTL at 50%.

The band holds the 257 nets of the bus on 167 tracks a layer of Metal2 and
Metal4 (334 in all), so the bus takes 77% of them. The global route keeps 95%
of the Metal4 tracks and 75% of the Metal2 tracks everywhere
(``flow/vsc/fastroute.tcl``), so the band offers 284 tracks to the bus. At 70%
of Metal2, run 9's global route was one track over on 58 gcells in the spine's
middle, where the channels enter it. The top's utilization is measured over
the spine less the band.

Channels
~~~~~~~~

A channel of 39.9 um has 95 tracks on each of Metal3 and Metal5. It holds no
cells and no supply metal on either layer. The global route keeps 85% of the
Metal3 tracks and 95% of the Metal5 tracks (``flow/vsc/fastroute.tcl``), 170
in a channel, against the platform's 70% on every layer. The router's region
adjustment cannot serve here, since it only removes tracks from the layer's
value and wraps the capacity round on tiles that the region's edge cuts, so
the lower values hold for the whole of both layers.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 12 14

   * - Channel
     - Nets
     - Count
     - Tracks
     - Used
   * - west
     - ``reg_`` (74) and ``in_`` (67)
     - 141
     - 190
     - 74%
   * - east
     - ``vox_``
     - 103
     - 190
     - 54%

The global route of the routed top (run 8, run record "Top route") was mapped
by ``make channel-congestion``, which counts the nets whose route guide runs
through a gcell along each layer against that gcell's tracks after the
adjustment (``runs/vsc_congestion.png``). Both channels stay under capacity
on average and seven gcells are over by this count, while the router's own
map has no gcell over in either.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Channel
     - Nets
     - Metal3 mean
     - Metal5 mean
     - Gcells over, by the guides
   * - west
     - 145
     - 0.85
     - 0.78
     - 2 on Metal2 at the die edge (up to 1.22), 2 on Metal3 (15 nets for 14.45 tracks)
   * - east
     - 115
     - 0.69
     - 0.48
     - 2 on Metal3 at the mouth (1.04), 1 on Metal4 at the die edge (1.12)

Pins
~~~~

``flow/vsc/pins.tcl`` places the top's pins in groups, each spread evenly over
its span, 1 um clear of the span's ends, on the slots that no supply via or
supply wire on the pins' layers touches within 2 um of the edge. The groups
are spread because a channel group packed on consecutive tracks held more nets
per gcell than the adjusted Metal3 and Metal5 capacity, so that global routing
moved them between rows at the die edge. Horizontal edges use Metal2 and
Metal4, the east and west edges Metal3 and Metal5, and each position takes one
pin on each layer. The scan pins of the west lanes (bits 5:0) are placed west
of the bus band, so that their nets do not run along the die edge through the
band's pins. The top's own chains (bits 17:12) are stitched after global
placement, and ``flow/vsc/scan_pins.tcl`` then places each of their pins on
the side of the band where its end flop lies, with its port buffer beside it.

After global placement, ``flow/vsc/channel_pins.tcl`` reassigns the channel
pins to the same slots in the order of their destinations. Each port's
destination is the mean position of the cells behind its port buffer. Nets
that leave the channel northward take the northern slots, the one nearest
the pin edge first, and nets that leave southward take the southern slots in
the same way, so that few nets cross in the channel. Each port buffer moves
to the place of the buffer that served its new slot. The order therefore
follows placement, and the integration notes give the channel spans, not
single pin positions.

.. list-table::
   :header-rows: 1
   :widths: 28 12 36 12 12

   * - Group
     - Edge
     - Span (um)
     - Pitch
     - Pins
   * - ``reg_``, ``in_``
     - west
     - west channel, 1,780.38 to 1,820.28
     - 0.42
     - 141
   * - ``vox_``
     - east
     - east channel, 1,780.38 to 1,820.28
     - 0.42
     - 103
   * - ``bsum_in_``
     - south
     - band, 1,586.88 to 1,667.04
     - 0.48
     - 257
   * - ``bsum_out_``
     - north
     - band, 1,586.88 to 1,667.04
     - 0.48
     - 257
   * - ``scan_in[5:0]``, ``scan_out[5:0]``, bits 17:12 with their end flop to the west
     - south
     - west logic strip, 1,390.56 to 1,488.72
     - 1.92
     - 12 to 24
   * - clocks, resets and test
     - south
     - west logic strip, 1,488.72 to 1,586.88
     - 4.80
     - 6
   * - ``scan_in[11:6]``, ``scan_out[11:6]``, the rest of bits 17:12
     - south
     - east logic strip, 1,667.04 to 1,863.36
     - 1.92
     - 12 to 24

Scan chains
-----------

Every flop is swapped for its scan twin right after the floorplan, before the
grid exists (``flow/common/scan_replace.tcl``), and the chains are stitched
after global placement (``flow/common/scan_stitch.tcl``). The stitcher orders
each chain by placement and keeps it to one clock domain. The script picks the
shortest chain length at which the domains fill exactly the level's scan
ports, so each domain's chains are of equal length. The chains then move onto
the RTL's own scan ports (bits 2:0 in a lane, 17:12 at the top), whose ties are
removed first, and each scan port gets a buffer. A chain that would end on the
first stage of a synchronizer has its last other flop moved to its end.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - Level
     - Scan flops
     - Chains
     - Longest
   * - lane
     - 4,863 (``core_clk``)
     - 3 on ``scan_in[2:0]``
     - 1,621
   * - top
     - 5,038 (``core_clk``), 1,704 (``fabric_clk``)
     - 4 on ``scan_in[17:14]``, 2 on ``scan_in[13:12]``
     - 1,260

The lane's flops do not fit two chains of 2,000, so the lane has three
chains. The lane figures are from ``make scan-shift-final`` of run 10 and the
top figures from ``make floorplan-check`` on the placement of try K2 (run
record "Outline at RTL freeze").

Clock trees
-----------

Both levels build their trees with the flow's tree builder, with leaf
clusters of at most 8 sinks, which the kit's fanout limit of 8 requires, and
buffers about every 100 um (``CTS_CLUSTER_SIZE``, ``CTS_BUF_DISTANCE``). The
tree is built before any timing repair. The constraints are then read again
with the clocks propagated, so that the port budgets count from the built
tree, and setup and hold are repaired at the slow and fast corners
(``flow/common/post_cts.tcl``).

In the lane, ``core_clk`` enters at the east edge. The builder would give the
sixteen SRAM clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and
``B_BIST_CLK`` of each macro) a tree of their own, so they are detached before
the tree is built (``flow/common/sram_clock_detach.tcl``). Afterwards each
SRAM gets a copy of the leaf buffer nearest its clock pins, driven from that
buffer's input net and placed just outside the macro's keep-out, so the SRAMs
are clocked at the depth of the register leaves
(``flow/common/sram_clock_attach.tcl``). The builder still splits the
registers from the clock gates, whose own subtrees make them look like
macros, and balances the two with chains of delay buffers. The first routed
lane had 86 delay buffers and an insertion delay of 0.98 to 2.06 ns at the
slow corner and 0.48 to 0.96 ns at the fast corner, as its timing views
record it (``min_clock_tree_path`` and ``max_clock_tree_path``).

At the top, the lanes' views carry that insertion delay, and the tree builder
uses it to clock each lane's ``core_clk`` pin earlier than the top's own
registers. ``fabric_clk`` reaches only the top's registers in the spine.

Two kinds of register see a long clock wire in the builder's tree at the
top, and both are mended before the repair after the tree
(``flow/common/clock_leaves.tcl``). A leaf whose registers span more than
600 um (half the perimeter of their box, ``CLOCK_LEAF_SPAN``) is cut into
groups, and each group but the one nearest the leaf buffer gets a copy of
that buffer at its centre. Registers hung on a trunk net more than 150 um
from its buffer (``CLOCK_TRUNK_REACH``) get a ``sg13g2_buf_4`` of their own
beside them, fed from the trunk.

Checks
------

``make floorplan-check`` runs ``scripts/check_floorplan.tcl`` on the placed
database of each level, against the flow settings in its ``config.mk``, and
fails on any target that is missed.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Lane
     - Top
   * - routing layers
     - top routing layer Metal5 in the flow and in the wires, supply metal up
       to TopMetal1, none on Metal3
     - the same, with supply metal up to TopMetal2
   * - outline
     -
     - die aspect at most 1.25, channels at most 40 um high
   * - utilization
     - standard cells over the core less the macros, at most 53%
     - standard cells over the spine less the band, at most 50%
   * - macros
     - four SRAMs, north strip R0, south strip MX, on the site grid in the
       core
     - four lanes in two columns, west R0 and east MY
   * - keep-outs
     - no cell in a strip or its keep-out band, Metal1 to Metal4 obstructed
       over every macro
     - no cell outside the two logic strips of the spine
   * - pins
     - every pin on the east edge within the cell span of the channel, on
       Metal3 or Metal5
     - every group on its edge and within its span
   * - scan
     - one chain for each scan port of the level, every scan flop in a
       chain, at most 2,000 flops a chain, one clock domain a chain, no chain
       ending on the first stage of a synchronizer
     - the same

Results at placement
--------------------

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - Figure
     - Lane
     - Top
     - Target
   * - utilization
     - 48.4%
     - 49.3%
     - 53%, 50%
   * - placed cells
     - 53,124
     - 24,875
     -
   * - longest scan chain
     - 2,248
     - 1,696
     - 2,000
   * - setup WNS, ``core_clk``
     - -3.31 ns
     - -4.25 ns
     - 0
   * - setup TNS, ``core_clk``
     - -352.5 ns
     - -1,425.9 ns
     - 0
   * - failing ``core_clk`` endpoints
     - 201
     - 1,012
     - 0
   * - setup WNS, ``fabric_clk``
     -
     - +1.46 ns
     - 0

The setup figures are at the slow corner (1.08 V, 125 C) with the functional
constraints, ideal clocks and placement parasitics, before any timing repair.
The top is timed with the lane's views written from its placed database.

In the lane all 201 failing endpoints lie in ``u_row_walker``. The worst path
runs from ``u_row_walker/step[1]`` through 39 cells to
``u_row_walker/middle[8]`` and arrives at 12.64 ns. At the top, 908 failing
endpoints lie in ``u_merger`` (worst -3.97 ns, into the output FIFO's storage),
82 in ``u_distributor`` (worst -4.25 ns) and 18 in ``u_input_fifo`` (worst
-1.25 ns).

After the clock tree, the lane's own repair (``flow/common/post_cts.tcl``,
which reads the constraints again against the built tree) resized 183 cells
and added 87 buffers for setup and 208 for hold. The lane then reads -0.03 ns
of setup slack at the slow corner (one endpoint, ``u_row_walker/u_multiplier``)
and +0.04 ns of hold slack at the fast corner, still with placement
parasitics.

The lane routes globally with no overflow, using 53% of the Metal2 tracks,
44% of Metal3, 19% of Metal4 and 5% of Metal5. Its 72 antenna violations at
global route fall to one after jumpers and 58 diodes.
