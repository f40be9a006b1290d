Reference model
===============

The reference model computes, bit for bit, the memory image that one
conversion leaves in the output box, from the register values and the input
volume. It follows each lane from its issue stream through the window, the
interpolator and the merger, and it is the source of every expected value in
``tests/cases``. The lane geometry (row walker, row setup and voxel stepper)
is modelled in ``model/geometry.py`` and described in the Geometry document.
This document covers everything after the stepper. The model is plain Python 3
with numpy and is deterministic.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``model/vsc_model.py``
     - window, interpolation, merger, memory image, self-test and commands
   * - ``model/geometry.py``
     - issue stream of one lane
   * - ``model/registers.py``
     - register fields, encoding from geometry values, ``regs.hex``
   * - ``model/volume.py``
     - input volumes and ``volume.hex``
   * - ``model/make_cases.py``
     - the test cases of ``tests/cases``
   * - ``model/throughput.py``
     - ownership balancing and the whole-volume throughput estimate

Data path
---------

Each lane is run on its own. The geometry gives the lane's issue stream at
its own boundaries B(q) and B(q + 1), and the model splits it at the
band-end markers.

Window
~~~~~~

The lane's window is modelled as its four macros of 1,024 words of four bytes.
Slice s is written into slot s mod 4 with the map of the Lane document
(section Window map), beam by beam for the beams b(q) to b(q) + 13 that lie in
0 to 47. Beams outside 0 to 47 are never written, and byte 3 of word 63 is
zero. Before band j the slices up to j + 1 are filled. A slice may only go
into a slot that the lane has released, and the model takes the releases from
the band-end masks of the stream.

For every voxel the four reads are formed from the clamped integer parts with
the same map, and the eight samples are taken from the modelled macros. The
model stops with an error when a read falls outside the window, reads a slot
whose tag is another slice, or reads a byte that was never written, so a
setting outside the specification's allowed range is reported as soon as a
kept voxel reads outside its window. Only kept voxels are read. A voxel that
is not kept is never written, so its reads and value cannot be seen at the
ports.

Interpolation
~~~~~~~~~~~~~

The voxel value follows the Lane document (section Interpolation) exactly. The
weight width is the parameter ``weight_bits`` of ``convert()`` (6 by default,
6 to 10 accepted), and the fractions are the top ``weight_bits`` fraction bits
of a, e and rho.

Merger and memory image
~~~~~~~~~~~~~~~~~~~~~~~

Each lane's voxels are packed in issue order into 8-byte words. A word is
closed when the next voxel lies in another word or when a voxel carries
``last``, so a segment starts and ends with its own partial words. Every kept
voxel sets its byte and its strobe bit. A word without a kept voxel is not
counted as a write. The order between lanes is free, and two lanes may write
different bytes of one word.

The image of the box holds, for every byte address BASE + i + NX * (j + NY * k),
either the value written or the mark "not written". A byte written twice, or
a write outside the box, is an error. The model also builds the image
directly from the kept voxels and stops if the two differ.

Checks on the stream
~~~~~~~~~~~~~~~~~~~~

The model stops with an error when a lane does not walk bands 0 to 30 in
order, when a band-end mask is not slot j mod 4 (slots 2 and 3 for band 30),
when a kept voxel lies outside the lane's own azimuth range or outside its
band, or when a voxel's address differs from BASE + i + NX * (j + NY * k).

Input volumes
-------------

The test volume is built from integers only, so it is the same on every host.
Each sample is the sum of three triangle waves, across beams and slices,
across samples and beams, and across slices and samples, scaled to 8 to 248,
plus a hashed noise of -32 to 31 from the sample's position, clipped to
0..255. The flat volume holds 255 in every sample. ``volume.hex`` holds the
beats in the input order of the Interface document.

Test cases
----------

``python3 model/make_cases.py`` writes ``tests/cases`` in about ten seconds.
The formats and the eight cases are described in the Test cases document in
``tests/cases``. Besides the checks of the data path, it checks every case
against double-precision geometry. A voxel more than the error bound of the
Geometry document inside the field of view must be written, and one more than
the bound outside must not be. The ``flat255`` case places one voxel at the
fractions fa = 3/256 and fe = fr = 55/256, where weights rounded one by one
would sum to 258/256, by moving the box origin until the geometry gives those
fractions.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Command
     - Result
   * - ``python3 model/vsc_model.py selftest``
     - checks of the arithmetic, the window map, the merger and the beat
       order, with exit status 1 on any failure
   * - ``python3 model/vsc_model.py check``
     - every case recomputed from its own files and compared with its
       ``expect.hex``
   * - ``python3 model/vsc_model.py throughput``
     - the whole-volume estimates below, in about two minutes on two
       processes
   * - ``python3 model/make_cases.py``
     - regenerates ``tests/cases``

The self-test checks that the eight weights sum to exactly 2^W and lie in 0 to
2^W for every fraction triple at W = 6, 7 and 8. At W = 9 and 10 it takes 136
values a fraction, 128 evenly spaced ones plus 1, 2, 3, 55 and the values next
to the middle and the top. At the same triples a flat 255 volume must read
255. Two voxels are checked against values computed by hand (fractions 64,
128, 192 give 50 and fractions 3, 55, 55 give 21 from samples 10 to 80). The
window checks compare random reads through the modelled macros with the volume
itself at six window bases, and check the 896 words a bank, one address of the
map, the zero byte and the four distinct banks of every voxel. With the weight
rule replaced by rounding each corner weight on its own, 11 of the checks
fail.

Throughput
----------

The estimate counts the issue cycles of each lane over a whole volume, with
the cycle costs of the Geometry document (section Timing and throughput).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Estimate
     - Cycles of one lane
   * - row bound
     - the sum over the lane's rows of the larger of the voxels issued and
       the 16 cycles of row setup, plus one cycle a band-end marker
   * - plane bound
     - the sum over the planes of each band of the larger of the row-bound
       cycles of the plane (rows dropped by the setup count 16) and the
       walker's 29 + 4 R cycles for R rows, plus 19 cycles for a plane
       where the band has no rows, 23 where the lane has no segment, and 16
       a band-end marker

Voxels issued include those at the range end of a segment that are not kept.
The rate is the number of voxels in the field of view (kept by some lane)
over the cycles of the slowest lane, at 100 MHz. The estimate leaves out the
wait for the first two slices and any later wait for the input, the pipeline
latency at the start and end of a volume, the merger and the output port,
and every stall from ``vox_ready``. Each plane is costed on its own, so
overlap of the walker with the rows of the previous plane is not counted.

The geometries are the reference geometries of the Geometry document, 256
voxels on a side. The moved boundaries are chosen by ``throughput.balance()``,
which minimizes the largest row-bound load within the allowed settings on a
double-precision model of the rows. A lane that straddles x = 0 walks towards
the centre and issues the voxels beyond the range limit, and the balance
counts them, so B(2) stays at 23.5 in every result below.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 12 12 13 13

   * - Geometry
     - B (Q6.4)
     - b
     - Voxels in the field of view
     - Slowest lane, plane bound
     - Rate, row bound (Mvoxel/s)
     - Rate, plane bound (Mvoxel/s)
   * - sector
     - 188, 376, 564
     - -1, 11, 23, 35
     - 3,860,128
     - 1,115,490
     - 359.7 (89.9%)
     - 346.0 (86.5%)
   * - sector
     - 207, 376, 545
     - 0, 12, 23, 34
     - 3,860,177
     - 1,038,084
     - 396.2 (99.0%)
     - 371.9 (93.0%)
   * - cube
     - 188, 376, 564
     - -1, 11, 23, 35
     - 16,777,216
     - 8,207,222
     - 205.3 (51.3%)
     - 204.4 (51.1%)
   * - cube
     - 208, 376, 544
     - 0, 12, 22, 34
     - 16,777,216
     - 7,839,862
     - 215.0 (53.7%)
     - 214.0 (53.5%)

The count of voxels in the field of view changes slightly with the
boundaries, because membership is decided on each lane's own fixed-point
indices. The reference cube spans only beams 9 to 38 at its near face, so at
any allowed setting lanes 1 and 2 carry more than 90% of it. With moved
boundaries the four lanes of the sector box have nearly equal row-bound
cycles, but lanes 0 and 3 spend more walker cycles, so they limit the
plane-bound rate.
