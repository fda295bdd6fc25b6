First top placements
====================

The top places the eight partitions as hardened blocks, five on the south edge and three mirrored on the west leg, with each port's three buffer macros in the band inward of its partition. The allocator and crossbar are guided to the centroid of the inward edges, about 0.43 of the die width from the west edge. These placements were run by hand on the floorplan scripts, with the partition's abstract and slow view, before the top's make steps had been tried.

Allocator region
----------------

In the first placement the allocator and crossbar were guided into a square at the centroid. The square reached down over port 2's inward pins, so every wire from those 542 pins had to leave through logic at full density. The global route trial gave a peak overflow of 771% there. The log of this run was not kept, so only that figure is recorded.

The fix guides the two units into a strip between the two buffer rows, two partition columns wide (217 um) and as tall as their cell area needs at a guide density of 0.5 plus the row halos (28 um). The die grew to 542.592 x 343.440 um less a notch of 216.864 x 154.440 um, and the band between the partition rows to 106 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Square
     - Strip
   * - Peak overflow at global route
     - 771%
     - not recorded
   * - Edges over capacity (tracks)
     - not recorded
     - 5195 (5630)
   * - core_clk WNS at placement
     - not recorded
     - +25.8 ps
   * - core_clk WNS at global route
     - not recorded
     - -99.8 ps, 71 endpoints

Lines from the strip run's placement report::

  floorplan: die 542.592 x 343.440 um less a notch 216.864 x 154.440 um (0.400 W, 0.450 H), band 105.98 um
  macros: centre guides 18100 cells into 122.1 157.3 339.1 185.6
  place: group path delay     wns  -1928.7 ps  tns   -14088.9 ps  8 failing endpoints
  place:  -1928.7 ps  scan_en -> u_port4/scan_en

At global route every failing path started at an allocator grant register (``u_allocator.grant_tc1`` and ``u_allocator.grant_set``) and ended in an input buffer's read start logic (``u_input_buffer*.s3_*``, ``ram_in_read_address``) or in the allocator's own credit counters (``out_left``, ``drain``). The worst, into ``u_input_buffer7.s3_free``, crossed about 230 um of the band.

What failed or went unchecked
-----------------------------

The eight ``scan_en`` paths into the partitions failed by up to 1.93 ns. The cause was found later in the partition's timing view (see the top placement record) and is not in the design. Scan was not stitched, because the RTL then had 8 top-level scan port pairs and the top needs 12 chains. No early sign-off run was made on these placements.
