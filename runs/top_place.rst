Top placement through make
==========================

The top was run by make: the partition's abstract and its SS, TT and FF views, each corner in a run of its own, then the top's floorplan, macros, pins, power grid, scan swap, global placement, scan stitching and placement. The RTL now has 12 top-level scan port pairs, and the top's registers were stitched into 12 chains (11 on ``core_clk`` of 1,311 or 1,312 flops and one on ``cfg_clk`` of 622). A global route trial with a 25% capacity reduction on M2 to M7 followed each placement.

Both runs started at commit 1990053. Run 1 had the RTL changes listed for partition run A plus ``usw_port``. Run 2 had further edits in the same files, and make rebuilt both levels for it.

Partition view
--------------

In run 1 six ``scan_en`` paths into the partitions failed by up to 214 ps against the 5 ns bound that holds ``scan_en`` in functional mode, and the strip placement had shown the same eight paths failing by up to 1.93 ns. The partition's SS view gave ``scan_en`` a setup time of 4.5 to 4.8 ns against ``core_clk``, where the partition itself times its slowest ``scan_en`` load at 854 ps. The abstract step had added the abstract's obstructions over the whole core on M1 to M6 before it estimated parasitics, so every wire estimate was led round the core and every arc of the view came out too long.

The abstract script now writes the timing view first and adds the obstructions for the LEF afterwards. A view written that way gives ``scan_en`` a setup of 920 ps, and every ``scan_en`` path passed in run 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - ``scan_en`` setup in the SS view
     - 4525 ps
     - 920 ps
   * - WNS at placement
     - -214.5 ps (``scan_en``), -33.6 ps (``core_clk``)
     - -48.9 ps
   * - TNS at placement
     - -839.7 ps
     - -1142.7 ps
   * - Failing endpoints at placement
     - 14
     - 73
   * - WNS at global route
     - -201.0 ps (``scan_en``), -164.3 ps (``core_clk``)
     - -219.7 ps
   * - TNS at global route
     - -9917.7 ps
     - -21567.2 ps
   * - Failing endpoints at global route
     - 231
     - 305
   * - Hold at global route, before repair
     - -14.6 ps
     - -14.7 ps
   * - Edges over capacity (tracks)
     - 6583 (7547)
     - 12476 (16233)
   * - Cells
     - 53,231
     - 52,358
   * - SLVT share of cells
     - 13.1%
     - 7.5%

With the view corrected, the repair spent less SLVT on ``scan_en`` and the top came out with fewer cells. The ``core_clk`` paths got worse in run 2, but the RTL changed between the runs, so the two are not a controlled comparison of the view alone.

Failing paths
-------------

Every path that fails in run 2 starts at an allocator register. The table gives the groups at the global route trial, with the logic depth in cells other than buffers and inverters, the wire that the path runs along and the distance between its two registers.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst
     - Logic depth
     - Wire (um)
     - Registers apart (um)
   * - ``u_allocator.grant_set``
     - ``u_input_buffer2.read_left``, ``ram_in_read_address``
     - 17
     - -219.7 ps
     - 8 to 9
     - 79 to 84
     - 46 to 67
   * - ``u_allocator.grant_set``
     - ``u_input_buffer7.read_unit``, ``read_left``, ``read_beat``, ``ram_in_read_address``, ``address_*``
     - 40
     - -196.1 ps
     - 6 to 12
     - 80 to 153
     - 32 to 97
   * - ``u_allocator.grant_set``
     - ``u_input_buffer3.read_left``, ``read_unit``, ``read_beat``, ``ram_in_read_address``, ``address_*``
     - 38
     - -188.4 ps
     - 6 to 12
     - 101 to 195
     - 53 to 181
   * - ``u_allocator.grant_tc1``
     - ``u_allocator.out_left``, ``drain``, ``in_free``, ``in_left``
     - 101
     - -140.1 ps
     - 9 to 14
     - 165 to 276
     - 4 to 81
   * - ``u_allocator.grant_tc1``
     - ``u_input_buffer0.address_*``, ``read_active``, ``read_left``
     - 9
     - -104.0 ps
     - 11 to 12
     - 148 to 164
     - 78 to 90
   * - ``u_allocator.head_bytes``
     - ``u_allocator.far``, ``stage``
     - 43
     - -99.3 ps
     - 12 to 16
     - 63 to 163
     - 5 to 157
   * - ``u_allocator.grant_set``
     - ``u_allocator.in_free``, ``drain``, ``in_left``, ``far``, ``stage``
     - 23
     - -97.7 ps
     - 8 to 13
     - 74 to 192
     - 1 to 70
   * - ``u_allocator.grant_set``
     - ``u_input_buffer4.ram_in_read_address``, ``address_*``, ``read_*``
     - 25
     - -75.2 ps
     - 5 to 12
     - 214 to 296
     - 178 to 255
   * - ``u_input_buffer3.read_unit``
     - ``u_input_buffer3.read_next``
     - 1
     - -52.6 ps
     - 8
     - 92
     - 10
   * - ``u_probe.select``
     - ``u_probe.loaded``
     - 1
     - -37.3 ps
     - 7
     - 208
     - 33

Seven more endpoints, from ``u_allocator.grant_tc1`` into ``u_input_buffer2`` and ``u_input_buffer3``, fail by at most 69.1 ps and have the same cause.

The grant registers drive each input buffer's read start through six to twelve cells in the same cycle, and the buffers stand up to 255 um from the allocator (``u_input_buffer4`` across the band, 2 and 3 and 7 nearer). The cause is the logic depth together with the wire, and it lies in the RTL. The read start must begin from a register beside each buffer, for example a copy of the grant registered at the buffer, which costs one cycle of the grant-to-read latency.

The allocator's own credit loop (``grant_tc1`` to ``out_left`` and ``drain``) has its registers mostly within 40 um of each other, yet its paths run 165 to 276 um. The decoded grant that feeds the credit update also feeds the input buffers' start logic, so the placer draws those shared cells out toward the buffers (one path leaves the allocator at x = 237 um and returns from x = 144 um). With 9 to 14 cells of depth the loop cannot afford that wire. The fix is in the RTL as well: the buffers must take their grant from a register of their own, so that the credit logic stays local, and the credit decrement can be computed for every candidate ahead of the grant and selected by it.

``head_bytes`` to ``far`` is a frame-length compare and credit subtract 12 to 16 cells deep, and its registers sit up to 157 um apart along the band. It must be split over two cycles or have its length operand registered near the counters.

Congestion
----------

The overflow is almost all in the horizontal direction and lies in three places: the mouths of the inward pin edges of ports 2 and 3, in the 4.3 um gap between each partition and its buffer row, the centre band over columns 1 and 2 (x = 150 to 175 um and 250 to 275 um), and the register block's guide at the notch corner. A trial with lower guide densities is recorded separately and did not help timing, so these remain open.

Lines from run 2's placement report::

  floorplan: allocator and crossbar 2802.2 um2, 27.99 um of the band over 217.0 um
  macros: centre guides 18278 cells into 122.1 157.3 339.1 185.6
  scan_stitch: chain 99 on core_clk, 1312 flops
  place: group core_clk       wns    -48.9 ps  tns    -1142.7 ps  73 failing endpoints
  place:    -48.9 ps  u_allocator.grant_set[19]$_DFF_P_/QN -> u_input_buffer3.read_left[0]$_DFFE_PP_/D

Early sign-off
--------------

The early sign-off run on the placed top (run 4, which equals run 2) passed lock, placement, sdc and exceptions, and failed constrained in the shift mode::

  input_delay/shift fail 17 inputs have no set_input_delay: core_clk, p0_rx_clk, p0_tx_clk, p1_rx_clk, p1_tx_clk and 12 more
  clock/shift fail 24 register clock pins have no clock: u_port0/core_clk, u_port0/rx_clk, u_port0/tx_clk, u_port1/core_clk, u_port1/rx_clk and 19 more

In the shift mode the partitions' functional clock pins carry no clock and the top's functional clock inputs have no input delay. The shift SDC must cover them.

What failed or went unchecked
-----------------------------

Both runs miss timing at the slow corner, at placement and at global route. Hold is before repair and with ideal clocks. A net with about 6,400 loads had no buffer tree at the global route trial and was not identified. The partition's timing at the top rests on its abstract views, so every figure across a partition pin is an estimate. No clock tree, detailed route or DRC was run.
