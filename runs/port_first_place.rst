First partition placement
=========================

The partition was taken through floorplan, pins, replay macro, power grid, scan swap, global placement, scan stitching and placement by make, on the first synthesized netlist. The core was sized from the measured cell area with every flop at its scan twin, at 64% utilization where placement starts, and came out at 96.336 x 111.780 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement
     - 27,746
   * - Core
     - 96.336 x 111.780 um
   * - Utilization at placement start
     - 64.0%
   * - WNS at placement, slow corner
     - +45.8 ps

This run fixed the core outline that every later partition run and the top's floorplan use, since the top derives its die from the partition's size. Its reports were overwritten by later runs, so the commit, the cell area and the path groups are not recorded. No global route trial, hold check or early sign-off run was made on it.
