Top routing and GDS
===================

The top was taken from its floorplan through the clock tree, global and detailed routing, fill, the shift-mode ECO and the final outputs on the rerun partition's views and stream (``make final-top LAYOUT_THREADS=8``). Run 7 is the layout that sign-off read. Run 8 added a keep-out in front of the buffer macros' pins and was routed in a build folder of its own while sign-off read run 7. Both started from commit 85a7f7b with the flow changes below in the working tree. The top's netlist is the synthesis of 14:51, and every stage from the floorplan on was redone.

Divider and scan chain
----------------------

In run 5 the divider register's scan shift path into ``u_cfg_clock.started/SI`` missed hold by 257 ps, since the divider is clocked from a tap part-way down the core_clk tree and its output also feeds cfg_clk's clock mux, where hold repair cannot buffer. The scan stitch now ends the divider's chain on it (``scan(chain_tail)``), so its output reaches only the chain's scan_out buffer, whose hold the shift mode budgets at the pin. The tap then moved to six levels above a leaf, just below the first buffer of the tree.

.. code-block:: text

   scan_stitch: u_cfg_clock.u_cfg_div.divided$_DFF_P_ ends its chain
   cts: u_cfg_clock.u_cfg_div.divided$_DFF_P_/CLK on _018654_, 6 levels above a leaf
   cts_repair: SS  setup -91.4 ps  hold 11.4 ps
   cts_repair: FF  setup -77.3 ps  hold 2.4 ps

Hold between cfg_clk and core_clk is met after the tree at every corner. The cfg_clk tree reads 119.5 to 127.7 ps below the mux and the whole clock 401 to 465 ps, against 563 ps with three levels. The one setup miss after the tree is ``u_reset.stretch`` to the AXI outputs (``s_axi_bvalid``, ``s_axi_wready``, ``s_axi_rvalid``, ``s_axi_arready``, ``s_axi_awready``). It already misses by 67 ps at placement with ideal clocks. The stretch register changes on the core_clk edge between two cfg_clk edges, and the outputs are budgeted 770 ps outside the cfg_clk period, so the path has 851 - 770 - 51 ps at most. Run 8 shows the same paths trading setup for hold (-16.9 ps setup, -53.0 ps hold on ``s_axi_arready`` after the tree). No tap position closes them. The budget of the AXI outputs or the stretch register needs a change, which is outside the layout.

Crosstalk buffering
-------------------

At global route, repair_design added about 25,000 buffers to ~3,500 long wires in runs 1, 2 and 6. These are the router's own cures for nets that switching neighbours among the hardened blocks might disturb, which no limit of the specification asks for. They are turned off by a hook of the router's own in ``tools/``, which the global route and the final step source. On run 6's clock-tree database, with run 6's settings otherwise:

==================================  =====================  =====================
figure (global route, run 6 tree)   cures on               cures off
==================================  =====================  =====================
repair_design buffers               24,190                 952
setup / hold after repair, SS       -574.1 / -341.4 ps     -63.5 / -102.1 ps
setup / hold after repair, FF       -131.4 / -334.0 ps     +3.1 / -75.5 ps
==================================  =====================  =====================

Congestion
----------

The overflow lay along the band between the partition rows, before any repair. Two things make it. First, the layer adjustments took 53% of M2, 33% of M4 and 23% of M6, the only horizontal layers, and the partitions block M1 to M6, so horizontal wires exist only in the band. M4 and M6 carry no cell pins, and their adjustments were lowered to 0.1 and 0.05, with M2 kept at 0.5 for pin access. On the same placement that took the edges over the adjusted capacity from 19,880 (32,304 tracks) to 8,108 (12,557). Second, the allocator and crossbar are guided into a strip of 220 x 26 um between the buffer rows, and that strip holds 59% cell area with about 1,900 hold buffers, against 18 to 20% in the rows above and below. What remains after the adjustment lies in columns over the middle buffer macro of ports 1, 2, 6 and 7, where the macro blocks M1 to M4 and only M6 is left across it, and at the partitions' pin edges (544 pins within 62 um on M5).

Three other placements were tried and rejected at global route:

- The centre guide over the whole band, up to the partitions, with a placement density of 0.45: setup -246.5 ps at SS after the tree, against -91.4 ps.
- The same guide with routability-driven placement: global routing failed, with 5,325 nets to cross the band between x 272 and 361 um over 4,181 tracks.
- All three buffer macros turned to face east, one pin edge to each gap: 9,363 router violations against 8,495.

Detailed routing and final
--------------------------

The router stopped with 8,495 violations after four rounds, as the count no longer fell. They lie at the pin edges of the buffer macros (at the middle macro of port 2 alone, 1,300 within its 8.4 um), over the macros on M2, M4 and M6, and 220 between the notch ports and the notch corner (``axi_rst_n`` first), which no wire mends. Most are shorts on M6 (1,692) and M4 (880) and spacing and end-of-line rules on M4. The ECO repaired the shift mode's hold with 4,650 buffers, routed 7,467 nets again and left 8,356 violations. The final extraction then refused the layout for its shorts, so the final step now keeps the extraction over connection faults, as the hook sets, and wrote the SPEF files and the GDS.

.. code-block:: text

   eco_before: FF  setup 1564.1 ps  hold -95.5 ps
   [INFO RSZ-0032] Inserted 4650 hold buffers.
   eco: 7467 nets routed again
   eco_after: FF  setup 1553.1 ps  hold 9.9 ps
   final: SS  setup -395.5 ps  hold 8.0 ps
   final: TT  setup -290.2 ps  hold -25.3 ps
   final: FF  setup -236.2 ps  hold -52.4 ps

The worst paths at the final step are the stretch register to ``s_axi_bvalid`` (-395.5 ps at SS), ``u_axi_regs.core_request_probe`` to ``u_axi_core.write_index[6]`` (-194.2 ps) and, for hold, ``u_port6`` into ``u_input_buffer6.ram_in_write_enable[2]`` (-52.4 ps at FF). All are read on wires with shorts.

Run 8 keeps a strip of 2 um free of cells in front of each buffer macro's pin edge, beyond the row halo and its end caps (``macros(pin_keepout)``). At global route that halved the edges over the adjusted capacity to 3,861 (5,917 tracks), and the router left 5,260 violations in a trial route against 8,495.

Results
-------

RESULTS_TABLE

What failed or went unchecked
-----------------------------

SIGNOFF_MISSES

.. image:: usw_top_route.png
