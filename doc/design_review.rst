Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. Every finding was
shown with a failing case, and the plan was changed for each. Rows R1 to R14
come from the first review of the plan and rows S1 to S5 from the review of
the changed plan. Rows T1 to T6 come from the review of the top's floorplan
change at the outline fixed at RTL freeze (the input side fenced north during
global placement, shared tie cells and the repair after global route), which
was read against the requirements and rerun through global route before it
was built to GDS. T1 to T4 and T6 are fixed, and T5 stays open as its row says.
Rows T7 to T12 come from the review of the pin change that followed the top's
first detailed route at the frozen outline (scan pins by side, channel pins
by destination, and a second electrical repair after global route). It read
the change and a global placement of it before the change was built through
global route.

Row U1 was found after the final build, by the stricter copy of the kit's
antenna deck that counts a driver's diffusion only where a lower layer joins
it, run on run 12's top GDS. Its fix is built since run 16, in its present
form in run 17. Row U2 was found by run 13, the
second ``make signoff`` of the same flow inputs. Its cause is fixed in the
flow, and it stays open until two clean builds agree. Row U3 was found after
run 14 by working a core reset alone through the RTL cycle by cycle. Its fix
changes the reset scheme, so the change was reviewed against the
requirements and the documents, and rows U4 and U5 come from that review.

Runs named ``+test=NAME`` are runs of the top-level testbench, and ``make``
targets are the project's own flow runs and scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ownership fixed at azimuth quarters, the range limit and the box
       edges cut the outer quarters short. A box bounding a 60 degree sector
       gives segments of 19, 69, 69 and 19 voxels at z = 240.5p and about
       362 Mvoxel/s over the volume. A cube inside the field of view gives
       lane loads of 1.82M, 6.57M, 6.57M and 1.82M voxels, or 255 Mvoxel/s.
     - high
     - Ownership boundaries (BOUNDS) and window bases (WINDOW) are registers
       with quarter reset values, and every lane walks its rows on its own.
       The specification states whole-volume rates for the reference
       geometries and lists the inscribed cube as a known limit.
     - ``+test=moved``, ``python3 model/vsc_model.py throughput``
   * - R2
     - A radix-2 reciprocal and square root with third-order coefficients
       need 30 or more cycles a row. At 32 cycles 21% of rows are bound by
       the setup, which gives 344 Mvoxel/s.
     - medium
     - One Newton step each on a pipelined multiplier, at most 16 cycles a
       row (seeded as in S5). Rows of 16 voxels or more then follow each
       other without a bubble when a plane holds at least three rows of the
       band. With fewer rows a plane the walker's 30 + 4 R cycles for R rows
       set the rate.
     - ``+test=short16`` (no lost cycle in any lane over the steady bands)
   * - R3
     - Corner weights rounded one by one do not sum to one. With
       fa = 3/256 and fe = fr = 55/256 they sum to 258/256, so a flat 255
       region reads 257 and wraps to 1.
     - medium
     - The eight weights sum to exactly 2^W, a weight of one has W + 1 bits,
       and the output saturates at 255.
     - ``+test=flat255``, ``python3 model/vsc_model.py selftest``
   * - R4
     - A computed a of -0.02 for an exact 0.01 reads beam -1, which is never
       written. Beam 48, e0 = -1 (another slot) and rho0 = -1 (word 63) fail
       the same way.
     - medium
     - Field-of-view membership is decided on the fixed-point indices in both
       specification and model, the integer parts are clamped, and the error
       bound applies only at least the bound inside the edges.
     - ``+test=faces``
   * - R5
     - The distributor places 3 samples a cycle against 6.4 delivered, so
       ``in_ready`` is low about 53% of a refill.
     - low
     - No change to the hardware, because a refill is short against a band.
       The specification states 300 MB/s as the full input rate, and the peak
       workload uses it.
     - ``+test=workload`` (accepted rate)
   * - R6
     - The slot holding slice 31 is never released, so the next volume
       deadlocks at slice 3, or reads slice 31 as slice 3 when the flags carry
       no tag. A release raised by the row walker while rows are still queued
       lets slice j + 4 overwrite data still to be read, which a same-address
       assertion does not see.
     - high
     - Band 30 releases both of its slots, every lane walks all 31 bands, the
       release travels with the band's last read, and completion flags carry
       the slice number.
     - the lane's immediate assertion of the slot rule, which runs in every
       testbench run, and ``+test=back2back``
   * - R7
     - After ``core_rst_n`` alone at beat 5,000 the distributor takes slice 4,
       beam 16 as slice 0, beam 0, in every later volume.
     - high
     - ``in_first`` marks beat 0 of a volume. After any reset beats are
       dropped until it, and an ``in_first`` at another count sets
       STATUS.ALIGN_ERROR.
     - ``+test=resets``
   * - R8
     - A core reset alone clears the lanes' configuration while the register
       file still reads back the old values, so the next start runs with a
       box and a pitch of zero.
     - high
     - The lanes keep no configuration. The top copies the whole register set
       at each start, writes during a conversion take effect at the next
       start, and the register port answers during a core reset.
     - ``+test=resets``, ``+test=regs``
   * - R9
     - Entering and leaving memory BIST breaks the macro's rule of no access
       one cycle before and after a change of BIST enable, and leaves March
       data in slots still flagged complete.
     - medium
     - BIST runs only while the converter is idle and the input is held off.
       Memory enables are low for a cycle around every BIST enable edge. BIST
       exit clears every slot flag, and the input restarts at ``in_first``.
     - ``+test=bist``
   * - R10
     - A reset of the block alone drops and glitches the beam-sum bus. A 1 us
       reset loses about 84 beats, and an asynchronous assertion can change
       the outputs in mid-cycle.
     - medium
     - The passthrough stages have no reset, and their valid flops sit on an
       ungated clock branch.
     - ``+test=passthrough``
   * - R11
     - The IR split left out the vertical run through the lanes' TopMetal1,
       since TopMetal2 was horizontal only. Lane 0's south strip, fed only
       from the north taps, sees 7 to 13 mV on 40 um of TopMetal1, which
       neither level's analysis sees.
     - high
     - The top carries north-south current on TopMetal2 trunks and crosses
       the lanes' TopMetal1 at a pitch of 100 um or less. The project's own
       script adds both levels' worst drops against 2.0% at 1.25 times peak.
     - ``signoff`` IR check at both levels, ``make ir-sum``: VDD 0.831% and
       VSS 0.846% of the supply (run 13)
   * - R12
     - No spine width met both the 50% utilization and routing. At 202 um
       the 257-bit bus leaves about 314 vertical tracks for 250 to 360 lane
       signals in each half.
     - medium
     - The bus gets a cell-free band, facing lanes share their ``cfg_`` and
       ``bist_`` bundles, the spine width comes from a written track count,
       and utilization is measured over the spine less the band.
     - global route of run 11 with no overflow at the 472.80 um spine with
       the input side fenced north (``runs/outline_signoff.rst``), ``make
       utilization``: 50.91% after run 11's ECO, 51.00% in run 12 and 51.22% in run 13,
       over the band (open, U2)
   * - R13
     - The west channel carries about 140 nets on 190 raw tracks of Metal3
       and Metal5 in 40 um, and the platform's layer adjustment leaves only
       about 130.
     - medium
     - No supply metal on Metal3 or Metal5 in the channels, pins ordered as
       their destinations, a lower layer adjustment in the channels, and a
       written net count for each channel.
     - ``make channel-congestion`` on the global route of run 11: both
       channels pass (worst Metal5 gcell 0.991 of its adjusted tracks) after
       the pins were ordered through their port buffers and spread over the
       channel (tries M and N, ``runs/top_outline.rst``); ``make
       floorplan-check``
   * - R14
     - A refill is 2.3% of a volume, so a power window over a band or inside
       one misses the refill writes (about 6.6 mW), and the reports carry
       about 1.18 times peak rather than 1.25.
     - medium
     - The power window runs from a band's start to the last word of the
       refill that follows, and the run prints its bounds.
     - ``+test=workload`` (window bounds), ``signoff`` power check,
       ``make ir-sum`` and ``make em-check`` (both pass in run 11's ECO)
   * - S1
     - Slices accepted before a start are written with the previous window
       setting, and BIST can overwrite them.
     - high
     - The distributor holds each volume's first beat in the input FIFO until
       that volume's START has loaded the window settings into the
       distributor and the lanes. BIST is allowed only while idle, and a
       START is refused while BIST runs.
     - ``+test=bist``, ``+test=back2back`` (windows moved between volumes)
   * - S2
     - The lanes' TopMetal1 straps lie in parallel with the top's TopMetal2
       trunks and carry north-south supply current that neither level's
       analysis sees. Their current density can be about six times the
       reported one.
     - high
     - The EM check solves one combined network of top and lane grids from
       the six taps, with the lanes' currents at their cells.
     - ``make em-check``: worst strap at 34.0% of its limit, worst via at 31.4% (run 13)
   * - S3
     - A core reset alone changes outputs of the ``fabric_clk`` ports
       asynchronously, withdrawing ``vox_valid`` and glitching ``in_ready``.
     - high
     - The core reset is synchronized into the fabric domain at assertion
       and release, the stream ports are stopped there first, and an offered
       voxel write is kept in a fabric-domain register until it is accepted.
     - ``+test=resets``
   * - S4
     - TopMetal2 cannot hold both the horizontal straps and the vertical
       trunks of two rails without shorts.
     - high
     - The trunks stay whole, and each strap is cut where it meets a trunk of
       the other rail and bridged on TopMetal1 under that trunk. The lanes
       keep a TopMetal1 corridor free for the column trunks and their bridges,
       as ``doc/power_grid.rst`` gives it.
     - the top's grid check (sign-off grid group passes, run 11's ECO),
       ``make ir-sum``
   * - S5
     - The first row at each z in a band has no usable Newton seed when the
       seed comes from the previous row.
     - medium
     - Seeds come from a table indexed by the leading bits of the normalized
       operand, followed by one Newton step, as specified in
       ``doc/geometry.rst``.
     - the model's bound check (``python3 model/geometry.py bounds``), every
       bench run
   * - T1
     - With the fence, seven registers of ``u_distributor``'s gated write
       clock share one leaf that spans 967 um, under the split's 1,000 um,
       and see 270 ps of clock slew at the typical corner against 150.
     - medium
     - Leaves are split over 600 um. Alone on try F's settings (try J) the
       split took this leaf and two others, and the top stood at 50.42% with
       +0.04 ns setup and -0.12 ns hold at global route, against try F's
       50.41%, +0.05 ns and -0.14 ns.
     - try J at global route (``runs/top_outline.rst``); sign-off clocks
       group passes in run 11, worst clock slew 81.1 ps
   * - T2
     - The tree hangs three ``lvox_credit`` registers of the merger and
       ``bsum_out_valid`` on trunk nets up to 1.5 mm from their buffer (175 to
       444 ps of clock slew), which the leaf split never reaches.
     - medium
     - ``repair_clock_nets -max_wire_length 300`` after the split (try H)
       buffered 83 clock nets, raised the delay cells after the tree from
       1,215 to 2,048 and left setup at -0.28 ns at global route, so it was
       dropped. Registers on a trunk net over 150 um from its buffer now get
       a buffer of their own beside them (``flow/common/clock_leaves.tcl``,
       ``CLOCK_TRUNK_REACH``). On try N's tree it added 124 buffers, and the
       clock pins over 150 ps at the typical corner on placement parasitics
       went from 6 (worst 445 ps at ``u_passthrough/bsum_out_valid``) to none
       (worst 133 ps).
     - sign-off clocks group of run 11, worst clock slew 81.1 ps against
       150 ps
   * - T3
     - The repair after global route repairs hold on the first route, and the
       second route leaves -0.17 ns on 87 endpoints that nothing repairs.
     - medium
     - A second hold repair after the second route (try K) placed 94 delay
       cells and left the worst endpoint, the head of a top chain fed from
       ``scan_in[15]``, where the port's 10 ns setup in the flow left no room.
       The flow's constraints keep only the hold of ``scan_in[17:12]``, and
       try K2 ended at -0.01 ns. Sign-off also times those inputs' setup in
       func and mbist, which the flow then no longer saw (-0.094 ns in
       run 11), so the top's ECO times both and swaps delay cells on such
       paths for shorter ones where hold allows.
     - sign-off of the second ECO round: hold +0.022 ns and setup
       +0.269 ns in run 11, hold +0.038 ns and setup +0.264 ns in run 12,
       hold +0.033 ns and setup +0.394 ns in run 13
   * - T4
     - The plan did not describe the fence, and still placed every top
       module at mid-height.
     - low
     - ``doc/floorplan.rst`` (Spine) gives the fence, its modules and each
       half's density.
     - this document
   * - T5
     - Tie cells of lane pins were binned at the lane's origin and moved to
       the lane's centre, and legalization then put them up to 705 um from
       the pins they tie.
     - low
     - Open. Try I gave a tie that drives a lane pin its own cell, and was
       not kept, since try I as a whole came out worse than try F.
     - try I at placement
   * - T6
     - The flow's antenna repair ran on the first route and put 369 diodes on
       wires that the second route replaced.
     - low
     - The top's ECO takes out every repair diode and the antenna repair
       after its route puts back those that the final wires need: 829 out
       and 392 back in run 11's ECO, which took the top from 51.07% to
       50.91%.
     - ``make utilization`` and the sign-off antenna and drc groups of
       run 11's ECO; in run 12 the first round took out 819 and put back
       427, and the top ended at 51.00%; in run 13 it took out 823, and
       the top ended at 51.22%
   * - T7
     - The channel pins were sorted on the port buffers, which global
       placement leaves beside the pins first given, so the order followed
       the old name order (4,615 crossing pairs of 9,870 in the west channel
       against 2,146 in name order).
     - high
     - The sort now looks through each port buffer to the cells behind it,
       and each buffer moves to the place of the buffer that served its new
       slot (``flow/vsc/channel_pins.tcl``).
     - ``make channel-congestion`` passes on run 11's global route
   * - T8
     - The top's own chains are stitched after the pins are placed, and five
       of their six heads lay west of the band while their pins were east of
       it, so 7 of their 12 port nets crossed the band at the die edge.
     - high
     - After stitching, ``flow/vsc/scan_pins.tcl`` places each pin of bits
       17:12 on the side of its end flop, with its port buffer beside it.
     - run 11's detailed route: no violation after its fifth iteration, in
       21 minutes (``runs/outline_signoff.rst``)
   * - T9
     - Sentences of the floorplan and integration documents misstated the
       new pins, and the chain table was from an early placement.
     - low
     - Reworded, and the chain table now takes its figures from the
       placement of try K2.
     - this document's sources
   * - T10
     - The floorplan check held every scan, clock and test pin to the whole
       south spine, band included.
     - low
     - The check now holds bits 5:0 west of the band and keeps every pin but
       the beam-sum bus out of the band. It fails on try K2's placement,
       where the west lanes' scan pins were east of the band.
     - ``make floorplan-check``
   * - T11
     - The second electrical repair after global route is not followed by a
       timing repair, and both routes wrote one congestion report.
     - low
     - The slack after the second route is reported in the log and judged by
       sign-off. The first route's report has its own name.
     - sign-off slack
   * - T12
     - The west lanes' chains are named by number in the pin script, and a
       channel port without a net or with a pin across the channel's edge
       would fail or be skipped without a clear message.
     - low
     - A port without a net now stops the flow with its own message. The
       chain numbers follow the RTL's lane connections (``scan_in[5:0]`` to
       lanes 0 and 1), which the floorplan check now holds.
     - ``make floorplan-check``
   * - U1
     - Inside the lane, gates of three SRAMs' input pins exceed the antenna
       ratio of 200 in the stricter deck: 259.9 and 259.7 (banks 1 and 0,
       north strip, mostly Metal2 and Metal3), 222.2 (bank 0) and 215.3
       (bank 2, south strip). At the top, one input of an output FIFO flop
       reads 200.3. The kit's deck in sign-off's drc group and the flow's
       antenna check pass all of them.
     - high
     - Fixed in the lane. Before detailed placement every SRAM input gets a
       diode in front of its pin, or, where a tie cell alone drives it,
       that tie cell in the diode's place (``flow/vsc_lane/antennas.tcl``).
       Each level's last ECO ends with antenna rounds: a diode beside every
       gate that the strict check still finds, and for a gate inside an
       SRAM a buffer in front of its pin that drives the pin alone
       (``make lane-eco-antennas``, ``make top-eco-antennas``). The strict
       check is the project's own ``make antenna-strict``.
     - ``make antenna-strict`` on run 17's final lane and top: no gate
       over the limit in either (``runs/run17.rst``); closed
   * - U2
     - The top's flow does not repeat between clean builds at a fixed thread
       count. Runs 12 and 13 agree through global placement and part at the
       clock tree step, whose leaf taps are made in the order of the
       block's nets after the tree builder, which differs between the runs.
       Run 13's top then fails the capacitance of one port buffer (636.8 fF
       against 600 fF), the record's count of excepted endpoints (5,080
       against 5,066) and the utilization band (51.22%).
     - high
     - The cause lies before the clock tree. After global placement
       ``flow/common/ties.tcl`` deleted the surplus tie cells in the sorted
       order of their Tcl handles, whose text is the object's address
       (``_4821dfc90a560000_p_odb__dbInst``), so the order of deletion, the
       database's free ids and the ids of every later cell and net followed
       the run's address-space layout. That fits the placed databases of
       runs 12 and 13, which differ as files but not in any placement or
       connection. Commit 848ec86 deletes the ties in name order, walks the
       clock nets of the leaf and tap steps by name, and runs the top's
       flow with address randomization off
       (``flow/common/openroad_fixed.sh``).
     - ``make signoff`` runs 12 and 13 (``runs/release_1_0.rst``); open
       until two clean builds of one commit agree, which has not been run
   * - U3
     - At a core reset alone the converter's flops (``held_select`` and the
       merger's words, the distributor's pop, the pulse sources, the BIST
       sequencer) are cleared between ``core_clk`` edges while the core
       halves of the crossings still run on ``core_link_rst_n``. The output
       FIFO can store a torn word, or count one that was never written, and
       ``vox_`` can offer it, with address bits cleared.
     - high
     - The converter and lane resets are registered copies of
       ``core_running`` through the synchronizer ``u_running_sync``, so the
       converter enters reset on a ``core_clk`` edge (commit d76a79e).
       Run 15 signed off both levels on this RTL (``runs/run15.rst``).
     - ``make crossing-check`` (``runs/reset_crossing.rst``)
   * - U4
     - With U3's fix the converter runs up to four ``core_clk`` edges after
       ``core_rst_n`` falls. A misplaced beat accepted just before the fall
       then still sets ALIGN_ERROR and raises ``reg_irq``, where the
       converter was reset before it sampled the beat.
     - low
     - Kept, since the beat was misplaced before the reset, and stated in
       the Interface document (section Resets). Gating the alignment event
       with the open ports, as DONE and BIST_DONE are, would drop it.
     - simulated in the review, not in the testbench; open
   * - U5
     - A START or BIST_RUN accepted in the first cycle after the ports open
       reaches the converter one ``core_clk`` edge after it leaves reset,
       where the margin was four edges before U3's fix.
     - low
     - No change. In 600 simulated releases of each kind in the review the
       request was never lost.
     - ``+test=resets``: START after a core reset, and BIST_RUN after a core
       and after a fabric reset, acknowledged in the first cycle in which
       CORE_RESET reads 0, are taken. START after a fabric reset cannot be
       placed there, since the registers must be written first.
