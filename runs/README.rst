Layout runs
===========

The table lists every layout run of the partition (``usw_port``) and the top (``usw_top``) that decided something. Every run is at full size and at the slow corner (SS, 5% OCV and the uncertainty that the SDC gives), with ideal clocks unless the notes say otherwise. WNS and TNS are for setup over all path groups. Hold is the worst hold slack before any hold repair. Overflow is the number of routing-tile edges over capacity at the global route trial, with the tracks by which they are over in parentheses. Only the partition's run port_route was routed in detail, so every other DRC count is open. From the clock tree on, slack is read with propagated clocks, and the table's hold figure is the one after repair where the entry says so. Cell area is standard-cell area, taps included, without macros and partitions.

The commit is the one at HEAD when the run started. The RTL was edited while these runs went on, and the record of each run lists the files that differed from that commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Notes
   * - `port_first_place <port_first_place.rst>`_
     - 2026-12-24
     - not recorded
     - usw_port
     - placement
     - +45.8
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - 27,746 cells, 64.0% at placement start
   * - `top_first_place <top_first_place.rst>`_
     - 2026-12-24
     - not recorded
     - usw_top
     - global placement
     - not recorded
     - not recorded
     - not run
     - 771% peak
     - not run
     - not recorded
     - allocator region square on port 2's pins
   * - `top_first_place <top_first_place.rst>`_ (strip)
     - 2026-12-24
     - not recorded
     - usw_top
     - placement, global route trial
     - -1928.7 (core_clk +25.8, -99.8 at global route)
     - -14088.9
     - not run
     - 5195 (5630)
     - not run
     - 9562
     - 28 um strip between the buffer rows, scan not stitched
   * - `top_r8_hold <top_r8_hold.rst>`_
     - 2026-12-24
     - not recorded
     - usw_top
     - clock tree, hold repair at FF
     - not judged
     - not judged
     - -134.7 before repair, 0 after
     - not run
     - not run
     - 9751 before repair
     - hold buffers 3.34% of cell area, 2.75% with SRAM-flavour launch
   * - `port_place <port_place.rst>`_ A
     - 2026-12-24
     - 1990053
     - usw_port
     - placement
     - +54.7
     - 0
     - not run
     - not run
     - not run
     - 6371
     - 30,147 cells, 11 chains
   * - `port_place <port_place.rst>`_ B
     - 2026-12-24
     - 1990053
     - usw_port
     - placement, global route trial
     - +69.0 (+56.9 at global route)
     - 0
     - -29.9
     - 0
     - not run
     - 6369
     - 30,083 cells, source of the views for top runs 1 to 4, early sign-off partial
   * - `top_place <top_place.rst>`_ 1
     - 2026-12-24
     - 1990053
     - usw_top
     - placement, global route trial
     - -214.5 (-201.0 at global route)
     - -839.7 (-9917.7)
     - -14.6
     - 6583 (7547)
     - not run
     - 9610
     - 12 chains, scan_en paths failed on a faulty partition view
   * - `top_place <top_place.rst>`_ 2
     - 2026-12-24
     - 1990053
     - usw_top
     - placement, global route trial
     - -48.9 (-219.7 at global route)
     - -1142.7 (-21567.2)
     - -14.7
     - 12476 (16233)
     - not run
     - 9614
     - views written ahead of the obstructions, 73 endpoints fail at placement
   * - `top_guide_density <top_guide_density.rst>`_ 3
     - 2026-12-24
     - 1990053
     - usw_top
     - placement, global route trial
     - -134.2 (-290.9 at global route)
     - -8543.6 (-41790.6)
     - -14.6
     - 6117 (7995)
     - not run
     - 9637
     - centre and corner guides at 0.4, rejected
   * - `top_guide_density <top_guide_density.rst>`_ 4
     - 2026-12-24
     - 1990053
     - usw_top
     - placement
     - -48.9
     - -1142.7
     - not run
     - not run
     - not run
     - 9614
     - guides back at 0.5, same result as run 2, early sign-off fails constrained in shift mode

   * - `top_allocator_place <top_allocator_place.rst>`_
     - 2026-12-24
     - 4299eb9
     - usw_top
     - placement
     - +63.3
     - 0
     - not judged
     - not run
     - not run
     - not measured
     - start fields of the grant from flops; failing endpoints 73 to 0
   * - `port_route <port_route.rst>`_
     - 2026-12-24
     - b37f40e
     - usw_port
     - GDS
     - +68.9 (func, SS, extracted); -390.6 in shift mode at signoff
     - 0 (func)
     - +6.0 (FF, after repair and ECO)
     - 24 (25), all with free tracks
     - 0
     - 7960
     - tree, repair at SS, TT and FF, routed, shift-mode hold ECO
   * - `top_cts <top_cts.rst>`_ 1
     - 2026-12-24
     - b37f40e
     - usw_top
     - global route, stopped
     - -249.4 (at global route, before repair)
     - not recorded
     - -101.5 (SS, after repair)
     - 19313 (32019)
     - not run
     - 110341
     - cfg_clk tree 300 ps after core_clk
   * - `top_cts <top_cts.rst>`_ 2
     - 2026-12-24
     - b37f40e
     - usw_top
     - global route, stopped
     - -223.5 (at global route, before repair)
     - not recorded
     - -274.1 (SS, after repair)
     - 19795 (32651)
     - not run
     - 110355
     - divider on the root net, its own paths into core_clk miss hold by 274 ps
   * - `top_cts <top_cts.rst>`_ 3
     - 2026-12-24
     - b37f40e
     - usw_top
     - clock tree repair
     - +17.2 (SS, propagated clocks)
     - 0
     - -88.5 (SS, after repair)
     - not run
     - not run
     - not recorded
     - divider tap three levels above a leaf, hold buffer limit reached
   * - `top_cts <top_cts.rst>`_ 4
     - 2026-12-24
     - b37f40e
     - usw_top
     - clock tree repair
     - +15.6 (SS, propagated clocks)
     - 0
     - -88.0 (SS, after repair)
     - not run
     - not run
     - 109940
     - HB delay cells for hold, 8,928 hold cells against 14,175
   * - `top_cts <top_cts.rst>`_ 5
     - 2026-12-24
     - b37f40e
     - usw_top
     - clock tree repair
     - -150.8 (SS, propagated clocks)
     - not recorded
     - -257.1 (SS, after repair)
     - not run
     - not run
     - 109907
     - divider tap below the first buffer, its scan shift path misses hold, rejected
   * - `top_cts <top_cts.rst>`_ 6
     - 2026-12-24
     - b37f40e
     - usw_top
     - global route
     - -233.2 (at global route, before repair)
     - not recorded
     - -101.4 (SS, at global route, before repair)
     - 19880 (32304)
     - not run
     - 109940 (after the tree)
     - run 4 routed globally, congestion as in runs 1 and 2
   * - `top_route <top_route.rst>`_ 7
     - 2026-12-24
     - 85a7f7b
     - usw_top
     - final, GDS, sign-off on newer partition views
     - -395.5 (SS, extracted, AXI outputs), -194.2 (core_clk)
     - not recorded
     - +8.0 / -25.3 / -52.4 (SS / TT / FF, extracted)
     - 8236 (12907)
     - 8356 (router, after the ECO)
     - 11712 (final, without fill)
     - divider ends its chain, tap six levels up, crosstalk cures off, M4 and M6 adjustments lowered
   * - `top_route <top_route.rst>`_ 8
     - 2026-12-24
     - 85a7f7b
     - usw_top
     - final, GDS, quick sign-off
     - -347.1 (sign-off, SS, AXI outputs), -237.3 (registers)
     - -3567 (sign-off, SS: registers -1872, AXI outputs -1695)
     - +21.9 / +16.3 / +8.3 (sign-off, SS / TT / FF)
     - 3861 (5917)
     - 4118 (router, after the ECO)
     - 11263 (final, without fill)
     - as run 7 with 2 um kept free of cells in front of the buffer macros' pins
   * - `port_final <port_final.rst>`_
     - 2026-12-24
     - 6e0ce32
     - usw_port
     - final, GDS, whole sign-off (PASS)
     - +84.6 (sign-off, SS)
     - 0
     - +7.2 (sign-off, worst corner)
     - not recorded
     - 0 (router); sign-off drc passed
     - 6953 (sign-off)
     - frozen RTL; replay macro clock pin on its own leaf, chains grouped by clock gate
   * - `top_route <top_route.rst>`_ 9
     - 2026-12-24
     - 6a551a4
     - usw_top
     - final, GDS, whole sign-off
     - met (sign-off slack 36 of 36); +3.2 (flow, SS, extracted)
     - 0
     - +16.1 / +13.3 / +10.3 (flow, SS / TT / FF, extracted)
     - 5475 (7716)
     - 0 (router, after the ECO)
     - 10573 (own check, FF netlist)
     - frozen RTL, M5 off the pin columns, notch ports set back, memory clock pins on own leaves, ECO keeps functional hold

   * - `port_final <port_closure.rst>`_ 2
     - 2026-12-25
     - 0b8b944 (tree stage in the working tree)
     - usw_port
     - final, views
     - +78.5 (flow, SS)
     - 0
     - +24.3 (flow, SS)
     - not recorded
     - 0 (router)
     - not recorded
     - test-mode trees aligned at the muxes, undone by later repair: scan_clk skew 131.9 ps
   * - `port_final <port_closure.rst>`_ 3
     - 2026-12-25
     - 56b61ee
     - usw_port
     - final, views of both modes, whole sign-off (PASS)
     - +84.3 (sign-off, SS)
     - 0
     - +4.3 (sign-off, worst corner)
     - not recorded
     - 0 (router); sign-off drc passed
     - 6969 (sign-off)
     - test clock's nets held as built: scan_clk skew 20.6 ps; outline fixed
   * - `top_route <top_closure.rst>`_ 10
     - 2026-12-25
     - 0b8b944 (tree stage in the working tree)
     - usw_top
     - detailed route, stopped in the ECO
     - not recorded
     - not recorded
     - not recorded
     - not recorded (12722)
     - 57 (router)
     - not recorded
     - scan_clk traced through the cfg mux by the tree builder
   * - `top_route <top_closure.rst>`_ 11
     - 2026-12-25
     - 56b61ee (top settings in the working tree)
     - usw_top
     - ECO, stopped on a port in the slew list
     - +62.9 (after the tree's repair, SS)
     - 0
     - -62.3 (shift, before the ECO, SS)
     - 8604 (12836)
     - 0 (router)
     - not recorded
     - muxes off while the tree is built, cfg tree aligned in test mode
   * - `top_route <top_closure.rst>`_ 12
     - 2026-12-25
     - 56b61ee (top settings in the working tree)
     - usw_top
     - ECO, stopped
     - not recorded
     - not recorded
     - -33.5 (shift, before the ECO, SS)
     - 8731 (11577)
     - 461 (router), 6128 in the ECO's third round
     - not recorded
     - tighter tree, setup repair in the ECO: 17,620 nets routed again
   * - `top_route <top_closure.rst>`_ 13
     - 2026-12-25
     - d507e9a
     - usw_top
     - final, GDS, whole sign-off
     - +1.9 (flow, SS, extracted)
     - 0
     - func +28.4 / +17.9 / +9.8, shift +18.1 / +12.6 / +1.3 (flow, SS / TT / FF)
     - 8553 (13288)
     - 401 (router), 0 after the ECO
     - 11107 (own check, FF netlist)
     - trees through the hierarchy, slew mended and setup sized in the ECO
   * - `top_route <top_closure.rst>`_ 14
     - 2026-12-25
     - 066abe4 (65304f2 for the stopped first try)
     - usw_top
     - final, GDS; sign-off of placement, slack, electrical
     - +24.9 (flow, SS, extracted)
     - 0
     - func +24.5 / +15.7 / +7.6 before the ECO; shift -46.4 (FF) before it, +9.1 after it
     - 7764 (11705)
     - 0 (router); 0 after the ECO
     - not recorded
     - estimates from the extraction rules at global route (676 hold buffers there), test clock's feed repeated, guides dropped; sign-off: 29 slew pins at SS
   * - `top_route <top_closure.rst>`_ 15
     - 2026-12-25
     - 90761f6 (ECO and final on run 14's filled database); be1d3d2 reproduces it
     - usw_top
     - final, GDS, whole sign-off
     - +39.1 (flow, SS, extracted)
     - 0
     - func +24.4 / +17.6 / +10.1, shift +24.4 / +17.6 / +10.1 (flow, SS / TT / FF)
     - 7764 (11705)
     - 0 (router); 0 after the ECO
     - 10098 (own check, FF netlist)
     - ECO aims at 280 ps of slew in two rounds: no signal pin over 320 ps in the flow
   * - `top_route <top_closure.rst>`_ 16
     - 2026-12-25
     - 8f87444 (ECO and final on run 14's filled database)
     - usw_top
     - final, GDS
     - +24.4 (flow, SS, extracted)
     - 0
     - func +23.5 / +17.5 / +10.1 (flow, SS / TT / FF)
     - 7764 (11705)
     - 0 (router); 0 after the ECO
     - not recorded
     - clock drivers sized in the ECO: 138.3 ps at a tree buffer's input, eight signal pins over 320 ps; dropped
   * - `top_route <top_closure.rst>`_ 17
     - 2026-12-25
     - fe9a08b (ECO and final on run 14's filled database)
     - usw_top
     - final, GDS, whole sign-off
     - +28.9 (flow, SS, extracted); +33.0 (own flat timing)
     - 0
     - func +24.5 / +17.9 / +10.2, shift +24.4 / +17.8 / +10.1 (flow, SS / TT / FF)
     - 7764 (11705)
     - 0 (router); 0 after the ECO
     - 10099 (own check, FF netlist)
     - test_mode's case analysis released while the ECO reads slew: its tree's worst pin 248.3 ps (387.0 ps in run 15)
   * - `port_final <port_closure.rst>`_ 4
     - 2026-12-25
     - 38074b4
     - usw_port
     - final, GDS (own clock slew check only)
     - +81.2 (flow, SS, extracted)
     - 0
     - +25.8 / +14.2 / +8.0 (flow, SS / TT / FF)
     - not recorded
     - 0 (router); 0 after the ECO
     - not recorded
     - scan_clk feed: BUFx12 at the pin and two repeaters, worst clock-path slew 142.9 -> 61.2 ps (SS, shift)
   * - `top_route <top_closure.rst>`_ 18
     - 2026-12-25
     - 38074b4 (top settings in the working tree)
     - usw_top
     - final, GDS (own clock slew check only)
     - +6.4 (flow, SS, extracted)
     - 0
     - +29.8 / +19.5 / +5.6 (flow, SS / TT / FF)
     - not recorded
     - 0 (router)
     - not recorded
     - bound of 200 um between tree cells and leaves at 50 ps: trunks stayed long, core_clk slew 97.7 ps at SS; dropped
   * - `release 1.0 <release_1_0.rst>`_
     - 2026-12-25
     - 5d0eb39 (clean build)
     - both
     - final, GDS, whole sign-off at both levels (PASS, PASS), hand-off
     - +34.3 (sign-off, top); +84.3 (sign-off, partition)
     - 0
     - +8.5 (sign-off, top); +4.3 (sign-off, partition)
     - 7764 (11705)
     - 0 (router); sign-off drc passed at both levels
     - 10099 (top, sign-off); 6969 (partition, sign-off)
     - the layouts of port_final 3 and top_route 17, rebuilt byte for byte in their DEF
   * - `top_route <top_closure.rst>`_ 19
     - 2026-12-25
     - 7770a1b
     - usw_top
     - final, GDS (own clock slew check only)
     - +69.2 (flow, SS, extracted)
     - 0
     - +29.8 / +18.8 / +6.2 (flow, SS / TT / FF)
     - not recorded
     - 412 (router); 14 after the ECO
     - not recorded
     - run 17's settings on the partition of port_final 4: router violations left; clock slew 86.0 ps at SS
   * - `top_route <top_closure.rst>`_ 20
     - 2026-12-25
     - 7770a1b (tree step and top settings in the working tree)
     - usw_top
     - final, GDS (own clock slew check only)
     - +52.4 (flow, SS, extracted)
     - 0
     - +28.4 / +18.4 / +10.2 (flow, SS / TT / FF)
     - not recorded
     - 0 (router); 18 after the ECO
     - not recorded
     - trunk drivers copied over 150 um: trunks pass, one divided-clock pin 94.0 ps at SS; router violations left
   * - `top_route <top_closure.rst>`_ 21
     - 2026-12-26
     - 570a902 (tree step and top settings of c7aa23f in the working tree)
     - usw_top
     - final, GDS (own clock slew check only)
     - +19.3 (flow, SS, extracted)
     - 0
     - +28.9 / +17.7 / +10.1 (flow, SS / TT / FF)
     - 9087 (13836)
     - 0 (router); 0 after the ECO
     - not recorded
     - trunk drivers copied over 120 um: trunks pass; one detoured leaf net 89.4 ps at SS (16 pins); partition sign-off PASS in the same build
   * - `top_route <top_closure.rst>`_ 22
     - 2026-12-26
     - c7aa23f (ECO and top settings in the working tree)
     - usw_top
     - ECO and final again on run 21's filled database
     - +25.1 (flow, SS, extracted)
     - 0
     - +29.5 / +18.2 / +10.0 (flow, SS / TT / FF)
     - as run 21
     - 0 after the ECO
     - not recorded
     - slow leaves split in the ECO: the detoured leaf passes; a second-round split left 90.1 ps at SS (2 pins)
   * - `top_route <top_closure.rst>`_ 23
     - 2026-12-26
     - c7aa23f (558434b's ECO and top settings in the working tree)
     - usw_top
     - ECO and final again on run 21's filled database
     - +19.1 (flow, SS, extracted)
     - 0
     - +29.4 / +18.1 / +8.9 (flow, SS / TT / FF)
     - as run 21
     - 0 after the ECO
     - not recorded
     - splits in the first round alone: own clock slew check passes at every corner (76.8 ps at SS)
   * - `release 1.1 <release_1_1.rst>`_
     - 2026-12-26
     - 558434b (clean build)
     - both
     - final, GDS, whole sign-off at both levels (PASS, FAIL: electrical)
     - +30.9 (sign-off, top); +85.3 (sign-off, partition)
     - 0
     - +6.8 (sign-off, top); +7.5 (sign-off, partition)
     - 9087 (13836)
     - 0 (router); sign-off drc passed at both levels
     - 10158 (top, own check); 6964 (partition, sign-off)
     - layouts of port_final 4 and top_route 23, byte for byte; top fails electrical (signal slew, 4 pins at SS) and the own skew check; flow back to release 1.0's
   * - `top_route 24 <top_closure.rst>`_
     - 2026-12-26
     - 982dc2a
     - top
     - ECO on release 1.1's filled database, stopped in round 2
     - -4.7 (flow, func SS, after round 1)
     - 0
     - -17.2 (flow, FF, after round 1)
     - as release 1.1
     - 0 after round 1
     - not recorded
     - clock balance with no bound on the net: a buffer on the 135 um root net of the tree, rerouted round the band, moved half the tree 30 ps later (spread 54.8 -> 76.2 ps)
   * - `top_route 25 <top_closure.rst>`_
     - 2026-12-26
     - f747956
     - top
     - ECO (three rounds) and final on release 1.1's filled database
     - +25.8 (own check, func SS)
     - 0
     - +25.8 / +14.2 / +8.0 (own check, func SS / TT / FF); shift FF +7.1
     - as release 1.1
     - 0 after the ECO
     - not recorded
     - clock balance where the feeding net spans at most 80 um, splits over 75 ps, a third round: own clock, clock slew and timing checks pass (skew 51.9 ps, clock slew 77.0 ps at SS)
   * - `release 1.2 <release_1_2.rst>`_
     - 2026-12-26
     - f747956 (clean build)
     - both
     - final, GDS, whole sign-off at both levels (PASS, PASS), own checks and self-tests (pass)
     - +32.0 (sign-off, top); +85.3 (sign-off, partition)
     - 0
     - +4.0 (sign-off, top); +7.5 (sign-off, partition)
     - 9087 (13836)
     - 0 (router); sign-off drc passed at both levels
     - 10196 (top, sign-off); 6964 (partition, sign-off)
     - layouts of port_final 4 and top_route 25, byte for byte; the project's release
   * - `port_final 5 <duty_cycle.rst>`_
     - 2026-12-27
     - 1df1151
     - usw_port
     - final
     - -6.2 (flow, receive input at a 40% duty cycle)
     - -0.0
     - +7.8 (flow, FF)
     - not recorded
     - 0 (router)
     - not recorded
     - link-layer mends and the duty cycle's 343 ps between rx_clk's edges; the receive input misses
   * - `port_final 6 <duty_cycle.rst>`_
     - 2026-12-27
     - 1df1151
     - usw_port
     - final
     - +14.9 (flow, receive input)
     - 0
     - not recorded
     - not recorded
     - 0 (router)
     - not recorded
     - receive registers behind one BUFx4 of their own; the chooser's path +25.9 ps with two
   * - `port_final 7 <duty_cycle.rst>`_
     - 2026-12-27
     - 2d390e8
     - usw_port
     - final
     - +38.9 (flow); receive input +42.1
     - 0
     - +7.0 (flow, FF)
     - not recorded
     - 0 (router)
     - not recorded
     - two BUFx4, chooser picked from registers; rx_clk skew 65.4 ps and scan_clk 87.0 ps (shift) over 60 ps
   * - `port_final 8 <duty_cycle.rst>`_
     - 2026-12-27
     - 614b1a4
     - usw_port
     - final
     - +51.0 (flow); receive input +127.2
     - 0
     - +8.1 (flow, FF)
     - not recorded
     - 0 (router)
     - not recorded
     - receive budget from the pin, no buffer; skews pass; sign-off's lock check refuses the budget
   * - `port_final 9 <duty_cycle.rst>`_
     - 2026-12-27
     - 25ffd97
     - usw_port
     - final
     - +13.6 (flow, receive input)
     - 0
     - +8.4 (flow, FF)
     - not recorded
     - 0 (router)
     - not recorded
     - receive budget from the mean again, one BUFx12; scan_clk skew 68.7 ps in shift mode (limit 60); release 1.3's partition
   * - `top_route 26 <duty_cycle.rst>`_
     - 2026-12-27
     - 2d390e8
     - usw_top
     - final
     - +20.7 (flow, func SS)
     - 0
     - -11.7 (own check, shift FF)
     - not recorded
     - 0 (router)
     - not recorded
     - on port_final 7; hold buffers 7.88%, core_clk skew 70.3 ps, clock slew 132.6 ps
   * - `top_route 27 <duty_cycle.rst>`_
     - 2026-12-27
     - 614b1a4
     - usw_top
     - final
     - +5.2 (own check, func SS)
     - 0
     - +8.2 (own check, func FF)
     - not recorded
     - 0 (router)
     - not recorded
     - on port_final 8; hold buffers 7.94%, cfg_clk insertion 452.3 ps
   * - `top_route 28 <duty_cycle.rst>`_
     - 2026-12-27
     - 614b1a4 and a tool option
     - usw_top
     - global route (stopped)
     - -26.9 (flow, SS, after repair)
     - -0.0
     - not recorded
     - not recorded
     - not run
     - not recorded
     - setup repair on the global routes held to failing paths; 3,388 hold buffers there against 3,384
   * - `top_route 29 <duty_cycle.rst>`_
     - 2026-12-27
     - 614b1a4 and a partition setting
     - usw_top
     - final
     - -9.0 (flow, func SS, after the ECO)
     - -0.0
     - +10.2 (flow, func FF)
     - not recorded
     - 0 (router)
     - not recorded
     - partition's bw_* registers behind a clock buffer; 11,131 hold buffers
   * - `top_route 30 <duty_cycle.rst>`_
     - 2026-12-27
     - 25ffd97 and a tree setting
     - usw_top
     - final
     - +20.2 (flow, func SS)
     - 0
     - +10.1 (flow, func FF)
     - not recorded
     - 0 (router)
     - not recorded
     - divider feed split; 12,195 hold buffers, 45 pins over the ECO's 280 ps slew target
   * - `top_route 31 <duty_cycle.rst>`_
     - 2026-12-27
     - 25ffd97
     - usw_top
     - final
     - +30.8 (own check, func SS)
     - 0
     - -6.8 (own check, shift FF)
     - not recorded
     - 0 (router)
     - not recorded
     - on port_final 9; hold buffers 9.77%, scan_clk skew 120.4 ps across levels
   * - `top_route 32 <duty_cycle.rst>`_
     - 2026-12-27
     - 906a159
     - usw_top
     - final
     - +30.0 (own check, func SS)
     - 0
     - +8.2 (own check, shift FF)
     - not recorded
     - 0 (router)
     - not recorded
     - ECO repairs the inputs' shift hold 15 ps further; hold buffers 9.86%, scan_clk skew 120.4 ps across levels
   * - `top_route 33 <duty_cycle.rst>`_
     - 2026-12-27
     - 2d38ee0
     - usw_top
     - final
     - +60.6 (flow, func SS)
     - 0
     - +10.2 (flow, func FF)
     - not recorded
     - 0 (router)
     - not recorded
     - shift-mode balance 20 ps ahead of the partitions; hold buffers 7.16%, clock slew over 80 ps on 12 pins (92.5 ps)
   * - `top_route 34 <duty_cycle.rst>`_
     - 2026-12-27
     - 7a79353
     - usw_top
     - final
     - +51.3 (own check, func SS)
     - 0
     - +8.4 (own check, func FF); shift FF +8.2
     - not recorded
     - 0 (router)
     - not recorded
     - ECO splits clock leaves with up to 700 sinks below; own checks pass but the hold-buffer share, 7.46%; release 1.3's top
   * - `top_route 35 <duty_cycle.rst>`_
     - 2026-12-27
     - 7a79353 and an ECO setting
     - usw_top
     - final
     - +32.1 (own check, func SS)
     - 0
     - +8.4 (own check, func FF); shift FF +8.2
     - not recorded
     - 0 (router)
     - not recorded
     - ECO splits clock leaves over 68 ps at SS (75 ps in run 34): three more split, but not the leaf that sign-off reads at 61.15 ps at TT; hold buffers 7.61%; not committed
   * - `port_final 10 <release_1_4.rst>`_
     - 2026-12-27
     - d52139e
     - usw_port
     - final
     - +51.0 (flow, SS); receive input +127.2
     - 0
     - +8.1 (flow, FF)
     - not recorded
     - 0 (router)
     - not recorded
     - receive budget from rx_clk at the pin, no clock buffer of the receive registers' own; scan_clk skew 44.1 ps in shift mode; release 1.4's partition
   * - `top_route 36 <release_1_4.rst>`_
     - 2026-12-27
     - d52139e and an ECO setting
     - usw_top
     - final
     - not recorded (own flat timing passes)
     - 0
     - not recorded (own flat timing passes)
     - not recorded
     - 0 (router)
     - not recorded
     - on port_final 10; hold buffers 7.87%, cfg_clk insertion 450.7 ps, clock slew 80.6 ps at a trunk copy's load
   * - `top_route 37 <release_1_4.rst>`_
     - 2026-12-27
     - d52139e and tree and ECO settings
     - usw_top
     - final
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0 (router)
     - not recorded
     - partitions 25 ps late and memories 20 ps early in the functional balance; hold buffers 7.17%
   * - `top_route 38 <release_1_4.rst>`_
     - 2026-12-27
     - d52139e and tree and ECO settings
     - usw_top
     - final
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0 (router)
     - not recorded
     - memory clock leaves a tree level higher; the ECO put 12,302 hold buffers; dropped
   * - `top_route 39 <release_1_4.rst>`_
     - 2026-12-27
     - d52139e and tree and ECO changes
     - usw_top
     - final
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0 (router)
     - not recorded
     - shift-mode lead 40 ps, divider's far loads behind a buffer, copies keep the wire rule; hold buffers 7.45%, core_clk skew 63.1 ps, clock slew 82.0 ps
   * - `top_route 40 <release_1_4.rst>`_
     - 2026-12-27
     - d52139e and tree and ECO changes
     - usw_top
     - final
     - not recorded (own flat timing passes)
     - 0
     - not recorded (own flat timing passes)
     - not recorded
     - 0 (router)
     - not recorded
     - shift-mode lead 55 ps, 6 threads, in a copy of the working folder; hold buffers 5.31%, every own check of the top passes; final DEF the same as run 44's
   * - `top_route 41 <release_1_4.rst>`_
     - 2026-12-27
     - d52139e and tree and ECO changes
     - usw_top
     - final
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0 (router)
     - not recorded
     - memories at the mean, ECO splits every net that drives clock sinks over 66 ps; hold buffers 6.21%, core_clk skew 72.3 ps, clock slew 84.6 ps
   * - `top_route 42 <release_1_4.rst>`_
     - 2026-12-27
     - d52139e and tree and ECO changes
     - usw_top
     - floorplan (stopped)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - run 41 with up to two ECO rounds more; stopped once run 41's checks were read
   * - `top_route 43 <release_1_4.rst>`_
     - 2026-12-27
     - d52139e and tree and ECO changes
     - usw_top
     - final
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0 (router)
     - not recorded
     - run 40 with the memories at the mean; hold buffers 5.57%, core_clk skew 65.9 ps (memory pins behind a balance BUFx4 last)
   * - `top_route 44 <release_1_4.rst>`_
     - 2026-12-27
     - 6da13cc
     - usw_top
     - final
     - +23.9 (flow final report, SS)
     - 0
     - +10.2 (flow, FF)
     - 1,230 tracks on 999 edges (global route)
     - 0 (router, after each ECO round)
     - 9,999.5 (own check)
     - run 40 at 8 threads in the working folder, final DEF 7b69466d..., the same as run 40's; release 1.4's top

Pictures of the placed levels from runs B and 2:

.. image:: usw_port_place.png

.. image:: usw_top_place.png

Picture of the routed partition from run port_final 10 (release 1.4's partition):

.. image:: usw_port_route.png
