Interface
=========

The converter has two clocks, ``core_clk`` (100 MHz) and ``fabric_clk``
(80 MHz), which are asynchronous to each other. Every stream and the register
port are on ``fabric_clk``. The lanes, the SRAMs and the core side of both
clock-crossing FIFOs are on ``core_clk``.

Ports of vsc
------------

=================== ===== ===== ============ ==========================================
Port                Dir   Width Clock        Function
=================== ===== ===== ============ ==========================================
``core_clk``        in    1                  lane, SRAM and merger clock
``fabric_clk``      in    1                  stream, register and passthrough clock
``core_rst_n``      in    1     async        core domain reset, active low
``fabric_rst_n``    in    1     async        fabric domain reset, active low
``scan_en``         in    1                  scan shift enable
``test_mode``       in    1                  test mode (clock gates open, resets from the pins)
``scan_in``         in    18                 scan chain inputs (bits 11:0 lane chains, 17:12 top chains)
``scan_out``        out   18                 scan chain outputs
``in_valid``        in    1     fabric       input beat offered
``in_ready``        out   1     fabric       input beat accepted when both are high
``in_first``        in    1     fabric       beat 0 of a volume
``in_data``         in    64    fabric       eight samples, sample n of the beat in byte n
``reg_req``         in    1     fabric       register request, held until ``reg_ack``
``reg_we``          in    1     fabric       write when high, read when low
``reg_addr``        in    6     fabric       register word address
``reg_wdata``       in    32    fabric       write data
``reg_ack``         out   1     fabric       one-cycle acknowledge, with read data valid
``reg_rdata``       out   32    fabric       read data
``reg_irq``         out   1     fabric       interrupt, level
``vox_valid``       out   1     fabric       output write offered
``vox_ready``       in    1     fabric       output write accepted when both are high
``vox_addr``        out   29    fabric       address of an 8-byte word
``vox_data``        out   64    fabric       voxel bytes, byte n at byte address 8 * ``vox_addr`` + n, zero where the strobe is low
``vox_strb``        out   8     fabric       byte enables, at least one set in every write
``bsum_in_valid``   in    1     fabric       beam-sum bus valid from the south
``bsum_in_data``    in    256   fabric       beam-sum bus data from the south
``bsum_out_valid``  out   1     fabric       beam-sum bus valid to the north, two cycles later
``bsum_out_data``   out   256   fabric       beam-sum bus data to the north, two cycles later
=================== ===== ===== ============ ==========================================

Input order
-----------

A volume is 32 elevation slices of 48 azimuth beams of 192 samples. Beats
arrive slice by slice, beam by beam (azimuth 0 first), with 24 beats a beam,
so a volume is 36,864 beats. Sample 8 * m + n of a beam is byte n of the
beam's beat m. ``in_first`` is high on beat 0 of a volume only.

Registers
---------

Addresses are word addresses on ``reg_addr``. Geometry lengths are in units
of the range sample spacing. Fixed-point fields are written Qm.n (m integer
bits including sign where signed, n fraction bits).

======= ========== ====== =========================================================== =================
Address Name       Access Fields                                                      Reset
======= ========== ====== =========================================================== =================
0x00    CTRL       W      bit 0 START, bit 1 BIST_RUN, bit 2 ERROR_CLEAR (write 1     0
                          clears STATUS bits 5 to 7, not IRQ_STATUS)
0x01    STATUS     R      see below                                                   0
0x02    IRQ_ENABLE RW     bit 0 done, bit 1 BIST done, bit 2 error                    0
0x03    IRQ_STATUS R/W1C  bit 0 done, bit 1 BIST done, bit 2 error                    0
0x04    BIST_FAIL  R      bit 2 * m + p: macro m (4 * lane + bank), port p (0 A, 1 B) 0
0x08    X0         RW     [23:0] signed Q12.12, x of voxel (0, 0, 0)                  0
0x09    Y0         RW     [23:0] signed Q12.12, y of voxel (0, 0, 0)                  0
0x0A    Z0         RW     [23:0] unsigned Q12.12, z of voxel (0, 0, 0), at least 1.0  0
0x0B    PITCH      RW     [15:0] unsigned Q4.12, voxel pitch p                        0
0x0C    SIZE       RW     [8:0] NX - 1, [17:9] NY - 1, [26:18] NZ - 1                 0
0x0D    KA         RW     [19:0] unsigned Q8.12, 1 / ta                               0
0x0E    KE         RW     [19:0] unsigned Q8.12, 1 / te                               0
0x0F    QA         RW     [23:0] unsigned Q0.24, ta / p                               0
0x10    QE         RW     [23:0] unsigned Q0.24, te / p                               0
0x11    R0         RW     [21:0] unsigned Q10.12, range of sample 0                   0
0x12    BASE       RW     [31:0] byte address of voxel (0, 0, 0), bits 2:0 zero       0
0x13    BOUNDS     RW     [9:0] B(1), [19:10] B(2), [29:20] B(3), unsigned Q6.4       B = 188, 376, 564
0x14    WINDOW     RW     [6:0] b(0), [13:7] b(1), [20:14] b(2), [27:21] b(3), signed -1, 11, 23, 35
======= ========== ====== =========================================================== =================

Bits outside the listed fields, CTRL and unlisted addresses read 0, and writes
to them or to read-only registers change nothing.

STATUS has the fields below.

=== ============= ==============================================================
Bit Field         Meaning
=== ============= ==============================================================
0   BUSY          a conversion runs, from the acknowledge of its START
1   DONE          the last conversion has written every voxel, cleared by an
                  accepted START
2   BIST_BUSY     a memory test runs
3   BIST_DONE     the last memory test has ended, cleared by an accepted
                  BIST_RUN
4   BIST_PASS     the last memory test found no miscompare, cleared by an
                  accepted BIST_RUN
5   ALIGN_ERROR   ``in_first`` arrived at a beat other than 0, or beat 0 came
                  without it
6   START_REFUSED
7   BIST_REFUSED
8   CORE_RESET    the core domain is in reset
=== ============= ==============================================================

Voxel (i, j, k) is written at byte address BASE + i + NX * (j + NY * k).

A BIST run applies March C- (ten operations a word) to all 1,024 words of
every macro, first through port A and then through port B, one operation a
``core_clk`` cycle, so BIST_DONE comes at least 20,480 ``core_clk`` cycles
after BIST_RUN.

Ports of vsc_lane
-----------------

Every input and output of the lane is registered inside the lane.

====================== ===== ===== ====================================================
Port                   Dir   Width Function
====================== ===== ===== ====================================================
``core_clk``           in    1     clock
``core_rst_n``         in    1     reset, asserted asynchronously, released on the clock
``scan_en``            in    1     scan shift enable
``test_mode``          in    1     test mode
``scan_in``            in    3     scan chain inputs
``scan_out``           out   3     scan chain outputs
``win_valid``          in    1     window word write
``win_bank``           in    2     bank {slice parity, local azimuth parity}
``win_addr``           in    10    word address {slot bit 1, local azimuth / 2, word}
``win_data``           in    32    samples 3w to 3w + 3 in bytes 0 to 3
``cfg_x0``             in    24    X0
``cfg_y0``             in    24    Y0
``cfg_z0``             in    24    Z0
``cfg_pitch``          in    16    PITCH
``cfg_size``           in    27    SIZE
``cfg_ka``             in    20    KA
``cfg_ke``             in    20    KE
``cfg_qa``             in    24    QA
``cfg_qe``             in    24    QE
``cfg_r0``             in    22    R0
``cfg_base``           in    32    BASE
``ctl_start``          in    1     one-cycle pulse that starts a conversion, after which ``cfg_`` and the lane's own settings are stable until the next
``ctl_own_lo``         in    10    B(q), unsigned Q6.4
``ctl_own_hi``         in    10    B(q + 1), unsigned Q6.4
``ctl_win_base``       in    7     b(q), signed
``ctl_fill_valid``     in    1     one-cycle pulse when a slice is complete in a slot
``ctl_fill_slot``      in    2     the slot
``ctl_fill_slice``     in    5     the slice number
``ctl_release_valid``  out   1     one-cycle pulse when slots are released
``ctl_release_mask``   out   4     the released slots
``ctl_busy``           out   1     the lane has bands left to walk or voxels in flight
``lvox_valid``         out   1     a voxel of a row segment
``lvox_data``          out   8     voxel value
``lvox_keep``          out   1     the voxel lies in the field of view and is written
``lvox_last``          out   1     last voxel of a row segment
``lvox_addr``          out   32    byte address
``lvox_credit``        in    1     one-cycle pulse when the merger has freed one entry (8 entries at reset)
``bist_en``            in    1     BIST enable of all four macros, both ports
``bist_a_men``         in    1     port A BIST memory enable
``bist_a_wen``         in    1     port A BIST write enable
``bist_a_ren``         in    1     port A BIST read enable
``bist_a_addr``        in    10    port A BIST address
``bist_b_men``         in    1     port B BIST memory enable
``bist_b_wen``         in    1     port B BIST write enable
``bist_b_ren``         in    1     port B BIST read enable
``bist_b_addr``        in    10    port B BIST address
``bist_data``          in    1     write pattern bit, written to all 32 bits
``bist_expect``        in    1     expected bit of the read issued in the same cycle
``bist_clear``         in    1     clears ``bist_fail``
``bist_fail``          out   8     sticky miscompare, bit 2 * bank + port
====================== ===== ===== ====================================================

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a synchronizer. The logic of the block falls into three
groups.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Group
     - Reset by
     - Contents
   * - fabric ports and registers
     - ``fabric_rst_n``
     - port registers of ``in_``, ``vox_`` and ``reg_``, register file,
       interrupt
   * - converter
     - either reset
     - both clock-crossing FIFOs, distributor, merger, lanes, BIST sequencer,
       configuration copy
   * - passthrough
     - none
     - both stages of the beam-sum bus

The converter leaves reset through a handshake between the domains. The
fabric side first closes the stream ports and then resets the fabric half of
every crossing together with its core half, so neither half ever runs against
a half in reset. The ports open again when both halves are out of reset.
STATUS.CORE_RESET reads 1 while they are closed for this reason, which
includes the first cycles after either reset ends. CORE_RESET reads 0 at the
latest 24 ``fabric_clk`` cycles after the later of the two resets is
released. While it reads 1, START and BIST_RUN are refused.

Apart from the assertion of ``fabric_rst_n``, the outputs on ``fabric_clk``
change only on a rising edge of ``fabric_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - ``core_rst_n`` alone
     - ``fabric_rst_n`` alone
   * - ``in_ready``
     - Falls on the third rising edge of ``fabric_clk`` after
       ``core_rst_n`` falls, or on the fourth if the synchronizer resolves
       late. Beats accepted before it falls are discarded. It stays low until
       CORE_RESET reads 0.
     - Falls with ``fabric_rst_n`` and stays low until CORE_RESET reads 0.
   * - ``vox_``
     - A write that is offered stays offered, with the same address, data and
       strobes, until ``vox_ready`` takes it. Until ``in_ready`` falls, words
       already in the output FIFO can still be offered. Words that have not
       reached the port register by then are discarded, and no further write
       is offered until CORE_RESET reads 0.
     - ``vox_valid`` falls with ``fabric_rst_n`` and an offered write is
       lost.
   * - ``reg_``
     - Requests are answered as usual and every register keeps its value,
       except that a misplaced beat that the distributor takes up to the
       fourth ``core_clk`` edge after ``core_rst_n`` falls still sets
       ALIGN_ERROR and its interrupt.
       BUSY and BIST_BUSY clear without DONE or BIST_DONE being set, and
       CORE_RESET reads 1. BUSY and BIST_BUSY read 0 from the cycle after
       CORE_RESET first reads 1. ``reg_irq`` is unchanged.
     - Every register, ``reg_ack``, ``reg_rdata`` and ``reg_irq`` return to
       their reset values. A request held across the release, or presented
       in the cycle after it, is acknowledged at the latest on the fifth
       rising edge of ``fabric_clk`` after the release.
   * - ``bsum_``
     - Unaffected. Every beat leaves two cycles after it entered.
     - Unaffected.
   * - conversion
     - Aborted. After the reset the distributor drops beats until the next
       ``in_first`` without setting ALIGN_ERROR. The next START copies the
       registers again, so none needs to be rewritten.
     - Aborted as for a core reset. The registers are at their reset values
       and must be written before the next START.

Both resets together act as the union of the two columns.

Requests that meet
------------------

The register port samples ``reg_req`` on every rising edge of ``fabric_clk``
and raises ``reg_ack`` for one cycle on the edge after the one that first
finds it high. The samples at the edge that raises ``reg_ack`` and at the edge
after it belong to the same request, so a requester can hold ``reg_req`` until
it sees ``reg_ack`` and present the next request in the following cycle. A
read returns the register contents at the edge that raises ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - START and BIST_RUN in one write of CTRL
     - START is handled as if written alone. BIST_RUN is refused and sets
       BIST_REFUSED.
   * - ERROR_CLEAR with START or BIST_RUN in one write
     - The error flags are cleared first, so a refusal by the same write stays
       visible.
   * - A new ALIGN_ERROR, START_REFUSED or BIST_REFUSED in the cycle of
       ERROR_CLEAR
     - The flag is set.
   * - An interrupt event in the cycle of a write of one to its IRQ_STATUS
       bit
     - The bit is set.
   * - START while BUSY, BIST_BUSY or CORE_RESET is set, or with Z0 below 1.0
     - Refused. START_REFUSED is set and whatever runs continues. BIST_RUN
       under the same conditions (other than Z0) is refused and sets
       BIST_REFUSED. A refusal raises no interrupt, and the error interrupt
       comes from ALIGN_ERROR alone.
   * - A write while an accepted START is being copied to the core
     - The write waits and is acknowledged at most 8 ``fabric_clk`` cycles
       after the acknowledge of the START. The copy holds the values from
       before the write. Reads are answered without waiting.
   * - A register write during a conversion
     - Acknowledged as usual, and reads return the new value. The conversion
       in progress keeps its copy, and the value takes effect at the next
       START.
   * - START before the first beat of the volume
     - The distributor waits for ``in_first``. Beats without it are dropped,
       and the first of them sets ALIGN_ERROR when it follows a complete
       volume.
   * - The first beat before START
     - The beat waits at the head of the input FIFO, and ``in_ready`` falls
       once 9 beats have been taken. The distributor takes them after the
       START.
   * - ``in_first`` at a beat count other than 0
     - ALIGN_ERROR is set and the beat waits as beat 0 of the next volume
       for a START. The volume in progress cannot complete, so BUSY stays set
       until a reset of either domain.
   * - A beat without ``in_first`` where beat 0 of a volume is due after a
       complete volume
     - ALIGN_ERROR is set and the beat is dropped, as is every beat up to the
       next ``in_first``. After a reset or a memory test the same beats are
       dropped without an error.
   * - BIST_RUN while a first beat waits
     - The test runs. The beat stays at the head of the input FIFO and is
       taken after the next START.
   * - Beats offered while a memory test runs
     - They wait in the input FIFO. After the test, those before the next
       ``in_first`` are dropped without an error.
   * - A reset of either domain during a START copy, a conversion or a memory
       test
     - The reset wins. BUSY and BIST_BUSY clear, and DONE, BIST_DONE and
       their interrupts are not set.
   * - Refill of a slot and the lanes' reads of it
     - The distributor starts a slice in slot s mod 4 only after all four
       lanes have released that slot. It reports the slice with
       ``ctl_fill_valid`` to all four lanes in the cycle after the slice's
       last word. A window write in the same cycle as that pulse already
       belongs to the next slice.
   * - Voxel writes from different lanes
     - Taken round robin. Their order at ``vox_`` is free, and the writes of
       one lane keep their order. Two writes can carry the same ``vox_addr``
       (a word across a lane boundary, or rows of one lane shorter than a
       word), and their strobes never overlap within a conversion.
