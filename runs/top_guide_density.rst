Guide density at the top
========================

The allocator and crossbar are guided into a strip between the two buffer rows whose height follows from their cell area at the guide density, and the register block into a square at the notch's inner corner sized the same way. At a density of 0.5 the global route trial of top run 2 overflowed in the centre band and at the corner (see the top placement record). This trial lowered the density to 0.4 for both guides, which made the strip 34.4 um tall in place of 28.0 um and the die 6.5 um taller.

Run 3 started at commit 1990053 with ``usw_fifo_side`` changed in the work tree beyond run 2's edits. Run 4 put the density back to 0.5 on the same netlists and gave exactly run 2's placement figures, so runs 3 and 4 compare the density alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.5 (runs 2 and 4)
     - 0.4 (run 3)
   * - Centre strip
     - 217.0 x 28.0 um
     - 217.0 x 34.4 um
   * - Die
     - 542.592 x 343.440 um
     - 542.592 x 349.920 um
   * - WNS at placement
     - -48.9 ps
     - -134.2 ps
   * - TNS at placement
     - -1142.7 ps
     - -8543.6 ps
   * - Failing endpoints at placement
     - 73
     - 125
   * - WNS at global route
     - -219.7 ps
     - -290.9 ps
   * - TNS at global route
     - -21567.2 ps
     - -41790.6 ps
   * - Edges over capacity (tracks)
     - 12476 (16233)
     - 6117 (7995)

The lower density halved the overflow, but the allocator's cells spread over the taller strip and every failing path got longer. The density stays at 0.5, and the overflow must instead come down with the RTL fixes of the allocator's paths and with more room at the partitions' inward pin edges.

What failed or went unchecked
-----------------------------

Only one other value was tried. A wider gap between the partitions and the buffer rows, where the overflow at ports 2 and 3 lies, has not been tried. No early sign-off run was made on run 3.
