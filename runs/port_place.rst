Partition placement through make
================================

The partition was placed by make from synthesis through placement on the RTL with 11 partition scan chains. The core outline is derived from the cell area at 64% and stayed at 96.336 x 111.780 um. The replay macro stands flush against the east edge of the core, and every failing figure is at the slow corner with ideal clocks.

Run A started at commit 1990053 with ``usw_allocator``, ``usw_link_control_beat``, ``usw_link_parser``, ``usw_link_replay_table``, ``usw_link_rx``, ``usw_link_stage``, ``usw_link_tx``, ``usw_router``, ``usw_router_free_list``, ``usw_router_queues`` and ``usw_top_reset`` changed in the work tree. Run B is the partition that make rebuilt for top runs 1 to 4, after ``usw_port`` and later ``usw_fifo_side`` had also changed. Its views are the ones that the top read.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Run A
     - Run B
   * - Cells
     - 27,746
     - 30,147
     - 30,083
   * - Utilization at placement start
     - 64.0%
     - 64.0%
     - 64.0%
   * - Utilization after repair
     - not recorded
     - 65.7%
     - 65.7%
   * - SLVT share of cells
     - not recorded
     - 3.1%
     - 3.4%
   * - WNS at placement
     - +45.8 ps
     - +54.7 ps
     - +69.0 ps
   * - WNS at global route
     - not run
     - not run
     - +56.9 ps
   * - Hold at global route, before repair
     - not run
     - not run
     - -29.9 ps
   * - Routing overflow
     - not run
     - not run
     - none

Lines from run A's placement report::

  floorplan: core 96.336 x 111.780 um, die 98.496 x 113.940 um, about 1656 taps, utilization 64.0%
  scan_swap: core_clk has 10430 registers (0 on the falling edge), 8 chains
  scan_swap: rx_clk has 1465 registers (144 on the falling edge), 2 chains
  scan_swap: tx_clk has 169 registers (0 on the falling edge), 1 chains
  place: group core_clk       wns     54.7 ps  tns        0.0 ps  0 failing endpoints

No path fails at placement or at the global route trial. The worst at placement is the 31-bit count in ``counter[3]``, from ``counter[3][0]`` to ``counter[3][30]``, through 24 cells. The 11 chains (8 on ``core_clk`` of 1,303 or 1,304 flops, 2 on ``rx_clk`` of 732 and 733, 1 on ``tx_clk`` of 169) take every scan port pair that the RTL provides and stay under the 1,500-flop limit.

Early sign-off on run B's placed DEF with the configuration of commit 12172e1 failed lock, because that configuration set a port budget reference outside the locked files. With the configuration of commit 444e031 the same DEF passed every early check (lock, placement, exceptions, sdc and constrained), which is the best verdict that an early run gives. ``scan_en`` is timed by its 5 ns bound alone, with no port budget.

What failed or went unchecked
-----------------------------

Hold is before any repair and with ideal clocks, so the -29.9 ps is no result yet. The macro's input hold and the scan shift paths are the expected sources, and neither was broken down. A net with about 3,800 loads had no buffer tree at the global route trial and was not identified. Nothing was routed in detail, so the DRC count is open.
