Volume scan converter
=====================

The volume scan converter (VSC) resamples beamformed ultrasound volumes onto a
Cartesian voxel grid at 400 Mvoxel/s. It is built in IHP SG13G2 as a top
level ``vsc`` with four copies of the hardened lane partition ``vsc_lane``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - Specification
     - the design, its geometry, window memory, pipeline, clocks, resets and
       modes, floorplan and power grid, with the main sizes and margins
   * - Interface
     - ports of ``vsc`` and ``vsc_lane``, input order, registers, resets and
       requests that meet
   * - Lane
     - lane units, stepper to bank mapping signals, window map and
       interpolation rule
   * - Geometry
     - bit-exact geometry arithmetic and its error bounds
   * - Reference model
     - the reference model and its figures
   * - Verification
     - the project's own checks beside the sign-off command
   * - Floorplan
     - outline, macro and pin placement, channels as built
   * - Power grid
     - supply taps, straps and trunks of both levels
   * - Integration notes
     - clocks, resets, port budgets, position, beam-sum bus, taps and views
       for chip integration
   * - Design review
     - review findings, their fixes and the runs that cover them
