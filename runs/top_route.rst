Top routing and GDS
===================

The top was taken from its floorplan through the clock tree, global and detailed routing, fill, the shift-mode ECO and the final outputs (``make final-top LAYOUT_THREADS=8``). Both runs started from commit 85a7f7b with the flow changes below in the working tree, on the top's netlist synthesized at 14:51. Run 7 was laid out on the partition's views of 15:38. The partition was then rerun once more, and its views and stream were rewritten at 16:18, while run 7 was in detailed routing. Run 8 added a keep-out in front of the buffer macros' pins and started at 16:37 on the new views, in a build folder of its own (``make final-top BUILD=build/top-route/b8``, with the partition's folder linked in), because sign-off was reading run 7 from the usual one.

Run 9, on the frozen RTL
------------------------

Run 9 is the top's layout on the frozen RTL and on the partition that
passed its whole sign-off (``runs/port_final.rst``). It ran from commit
6a551a4 with ``make final-top LAYOUT_THREADS=8`` in the usual build folder.
Three trials on run 8's flow, on this RTL, led to its changes:

- The router's violations at the buffer macros lay where it dropped vias
  from M5 onto the M4 pin column, and the stubs of neighbouring pins
  shorted. M5 is obstructed over each pin column (``macros(pin_column)``),
  so the pins are reached on M4. The first trial then left 110 violations,
  all between the notch ports and the notch edge, which the router takes
  for wide metal and keeps 0.072 um from any shape. The notch ports stand
  0.08 um back from the edge (``pins(notch_setback)``), and the next trial
  left none there.
- Each buffer macro's two clock pins (25 fF each) were hung on register
  leaves, two to six to a leaf, which took their registers' clock pins to
  250 ps of transition at TT. Each pin now gets a BUFx8 leaf of its own
  (``cts(macro_buffer)``), as in the partition. A trial's own count read 5
  of 13,853 clock pins over 60 ps at TT, against 445 in run 8.
- The shift-mode ECO repaired only shift hold, and its buffers and
  rerouted nets left functional hold at -25.2 ps at FF in the first trial.
  The ECO now times the functional mode beside it (``eco(modes)``) and
  stops its routing after 12 rounds.
- The scan stitch keeps the flops of each clock gate together, which cut
  the partition's shift-mode hold buffers by five in six. In the top the
  tree's hold repair then inserted 4,117 buffers, against 7,056 and 9,361
  in the trials, and global routing ended with 5,475 edges over the adjusted
  capacity (7,716 tracks), against 6,791 and 7,614.

================================================  ==========================  ==========================
figure (flow's own report)                        run 8                       run 9
================================================  ==========================  ==========================
router violations, route / after the ECO          5,260 / 4,118               0 / 0
hold buffers, tree / global route / ECO           8,781 / 6,898 / 2,438       4,117 / 6,921 / 1,269
setup, func, SS / TT / FF                         -366.2 / -251.3 / -190.8 ps  +3.2 / +167.7 / +193.5 ps
hold, func, SS / TT / FF                          +21.8 / +16.8 / +9.9 ps     +16.1 / +13.3 / +10.3 ps
hold, shift, SS / TT / FF (ECO)                   +21.8 / +16.8 / +9.9 ps     +16.2 / +13.3 / +10.3 ps
================================================  ==========================  ==========================

The project's own checks on run 9 (``make checks``, log
build/lead-checks-all.log) passed utilization and channels (10.368 um
between neighbours, limit 10 um), SLVT share (4.5%), clock-pin transition
(65.5 ps at SS, limit 80 ps), the scan shift through all 100 chains and the
four-state reset check, and failed three:

.. code-block:: text

   check_timing: FAIL shift hold slack -413.2 ps at SS (2,230 endpoints; -303.5 at TT, -246.5 at FF)
   check_clocks: FAIL core_clk (top) skew 360.0 ps over 60 ps
   check_clocks: FAIL core_clk (both levels) skew 360.0 ps over 120 ps
   check_cells: FAIL hold buffers take 9.55% of the standard-cell area, the budget is under 7%
                out of partitions 6,197 buffers 4.99%, SRAM launch 3,256 2.52%, scan shift 1,563 1.05%

The shift-mode hold misses end on functional data pins (``D``) of the
top's registers, on paths out of the partitions. In the flat netlist the
partitions' flops take scan_clk through their own scan_clk pin, ahead of the
top's tree, and the top's flops take it after that tree, about 400 ps
later. While scan_en is high the flops take their scan inputs, so these
paths are not captured during shift, but a capture cycle on scan_clk would
meet the same skew. The layout flow and the sign-off time the top on the
partition's functional views, in which scan_clk does not reach the
partition's registers, so neither sees these paths. Taking the partitions'
test clock from the top's tree is the fix, not made.

The core_clk skew of 360 ps counts the divider register, which is clocked
six buffer levels above the leaves on purpose (125.8 ps). The other sinks
of the top lie between 393.2 ps (a buffer macro's read clock) and 485.8 ps
(registers of ``u_input_buffer4``), 92.6 ps apart, which still misses the
60 ps budget.

Run 9's whole sign-off (``signoff run signoff/usw_top.toml --record --out
build/signoff-top``, from a clone at commit 9856d52 reading run 9's files,
with the partition's passing run of ``runs/port_final.rst`` beside it) ran
both modes at every corner:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, crossings, rtl, parasitics, corners
   PASS  bench        31 of 31 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.6%, branches 98.6%)
   PASS  gatesim      22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        20 of 20 items passed
   PASS  drc          3 of 3 items passed   (392 of the die's 1,960 windows)
   PASS  grid, macros, routing
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.4106 % (at most 1.4), 9.87 mV at u_input_buffer3.g_ram[1].u_ram.u_macro
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 61 pins over; worst _090655_/B2 0.4947 ns (at most 0.32)
   ERROR placement    3 of 4 items passed
           error legal: check_placement gave no verdict
   FAIL  lvs          6 of 7 items passed
           fail wells: 469 n-wells reach no tap (fill every row): 263.169,153.63 um, ...

The run had not ended when this record was written: its timing audit of the
shift mode at SS was still running after more than two hours, so clocks,
constrained, exceptions, sdc, levels, goals and record have no verdict, and
runs/signoff.csv holds no figures of the top. The slew misses are the same
61 pins at SS in both modes (30 at TT, 19 at FF). The VDD drop misses its
limit by 0.01% at one buffer macro. The open tool's ``check_placement`` stopped with ``vector::_M_range_check:
__n (which is 670) >= this->size() (which is 399)``, as on run 8; the layout
tool's own ``check_placement`` passes on the same database (``make
check-layout-top``). The drc check did not judge 388,571 markers in 15 rules
that the kit's stock blocks break as well.

The wells lie in the rows between the buffer macros. Each such row ends in
tap cells at the macros' halos, but the 2 um strips kept free of cells in
front of the pins (``macros(pin_keepout)``) are placement blockages, so the
fill stage left them empty, and the gap cut the well between them off from
both taps (at x 255.748 to 257.748 um and 268.588 to 270.588 um beside
``u_input_buffer2``, for example). The fill stage now removes those
blockages before it places fill. Fill, the ECO and the final step were run
again from run 9's routed database into a folder of their own (run 9b,
build/top9b, the same commands as the flow's stages with new output
paths); the ECO gave the same slack as run 9 and left no router violation.
Sign-off's lvs and routing checks on run 9b (``signoff run
build/top9b/usw_top.toml --only lvs,routing``, a copy of the configuration
pointing at run 9b's files):

.. code-block:: text

   PASS  lvs          7 of 7 items passed
         note: traced to their pins, and not checked inside: usw_port
   PASS  routing      6 of 6 items passed

Divider and scan chain
----------------------

In run 5 the divider register's scan shift path into ``u_cfg_clock.started/SI`` missed hold by 257 ps, since the divider is clocked from a tap part-way down the core_clk tree and its output also feeds cfg_clk's clock mux, where hold repair cannot buffer. The scan stitch now ends the divider's chain on it (``scan(chain_tail)``), so its output reaches only the chain's scan_out buffer, whose hold the shift mode budgets at the pin. The tap then moved to six levels above a leaf, just below the first buffer of the tree.

.. code-block:: text

   scan_stitch: u_cfg_clock.u_cfg_div.divided$_DFF_P_ ends its chain
   cts: u_cfg_clock.u_cfg_div.divided$_DFF_P_/CLK on _018654_, 6 levels above a leaf
   cts_repair: SS  setup -91.4 ps  hold 11.4 ps
   cts_repair: FF  setup -77.3 ps  hold 2.4 ps

Hold between cfg_clk and core_clk is met after the tree at every corner. The cfg_clk tree takes 119.5 to 127.7 ps below its mux, and the final skew report pairs cfg_clk registers at 401 and 465 ps, where run 4's three levels clocked them at about 563 ps. The one setup miss after the tree is ``u_reset.stretch`` to the AXI outputs (``s_axi_bvalid``, ``s_axi_wready``, ``s_axi_rvalid``, ``s_axi_arready``, ``s_axi_awready``). It already misses by 67 ps at placement with ideal clocks. The stretch register changes on the core_clk edge between two cfg_clk edges, and the outputs are budgeted 770 ps outside the cfg_clk period, so the path has 851 - 770 - 51 ps at most. Run 8 shows the same paths trading setup for hold (-16.9 ps setup, -53.0 ps hold on ``s_axi_arready`` after the tree). No tap position closes them. The budget of the AXI outputs or the stretch register needs a change, which is outside the layout.

Crosstalk buffering
-------------------

At global route, repair_design added about 25,000 buffers to about 3,500 long wires in runs 1, 2 and 6. These are the router's own cures for nets that switching neighbours among the hardened blocks might disturb, which no limit of the specification asks for. They are turned off by a hook of the router's own in ``tools/``, which the global route and the final step source. On run 6's clock-tree database, with run 6's settings otherwise:

==================================  =====================  =====================
figure (global route, run 6 tree)   cures on               cures off
==================================  =====================  =====================
repair_design buffers               24,190                 952
setup / hold after repair, SS       -574.1 / -341.4 ps     -63.5 / -102.1 ps
setup / hold after repair, FF       -131.4 / -334.0 ps     +3.1 / -75.5 ps
==================================  =====================  =====================

Congestion
----------

The overflow lay along the band between the partition rows, before any repair. Two things make it. First, the layer adjustments took 53% of M2, 33% of M4 and 23% of M6, the only horizontal layers, and the partitions block M1 to M6, so horizontal wires exist only in the band. M4 and M6 carry no cell pins, and their adjustments were lowered to 0.1 and 0.05, with M2 kept at 0.5 for pin access. On the same placement that took the edges over the adjusted capacity from 19,880 (32,304 tracks) to 8,108 (12,557). Second, the allocator and crossbar are guided into a strip of 220 x 26 um between the buffer rows. On run 6's tree that strip held 59% cell area, against 18 to 20% in the rows above and below, and after run 7's global route its part over port 2 (x 243 to 307 um) held 65%, 1,875 of its cells hold buffers. What remains after the adjustment lies in columns over the middle buffer macro of ports 1, 2, 6 and 7, where the macro blocks M1 to M4 and only M6 is left across it, and at the partitions' pin edges (544 pins within 62 um on M5).

Three other placements were tried and rejected:

- The centre guide over the whole band, up to the partitions, with a placement density of 0.45: setup -246.5 ps at SS after the tree, against -91.4 ps.
- The same guide with routability-driven placement: global routing failed, with 5,325 nets to cross the band between x 272 and 361 um over 4,181 tracks.
- All three buffer macros turned to face east, one pin edge to each gap: 9,363 router violations against 8,495.

Detailed routing and final
--------------------------

The router stopped with 8,495 violations after four rounds, since those left sat at obstructions, pins and straps, which wires do not move. They lie at the pin edges of the buffer macros (at the middle macro of port 2 alone, 1,300 within its 8.4 um), over the macros on M2, M4 and M6, and 220 between the notch ports and the notch corner (``axi_rst_n`` first), which no wire mends. Most are shorts on M6 (1,692) and M4 (880) and spacing and end-of-line rules on M4. The ECO repaired the shift mode's hold with 4,650 buffers, routed 7,467 nets again and left 8,356 violations. The final extraction then refused the layout for its shorts, so the final step now keeps the extraction over connection faults, as the hook sets, and wrote the SPEF files and the GDS.

.. code-block:: text

   eco_before: FF  setup 1564.1 ps  hold -95.5 ps
   eco: 4650 hold buffers inserted
   eco: 7467 nets routed again
   eco_after: FF  setup 1553.1 ps  hold 9.9 ps
   final: SS  setup -395.5 ps  hold 8.0 ps
   final: TT  setup -290.2 ps  hold -25.3 ps
   final: FF  setup -236.2 ps  hold -52.4 ps

The worst paths at the final step are the stretch register to ``s_axi_bvalid`` (-395.5 ps at SS), ``u_axi_regs.core_request_probe`` to ``u_axi_core.write_index[6]`` (-194.2 ps) and, for hold, ``u_port6`` into ``u_input_buffer6.ram_in_write_enable[2]`` (-52.4 ps at FF). All are read on wires with shorts.

Run 8 keeps a strip of 2 um free of cells in front of each buffer macro's pin edge, beyond the row halo and its end caps (``macros(pin_keepout)``). At global route that halved the edges over the adjusted capacity to 3,861 (5,917 tracks), and the router left 5,260 violations, 4,118 after the ECO. Setup on the global routes before repair came to -141.0, -11.4 and -11.2 ps at SS, TT and FF, against -243.8, -127.4 and -124.4 ps in run 7.

Run 7's stream read the partition's LEF by a path relative to the project, which the stream reader takes from the DEF's folder. It found no LEF for ``usw_port``, made an empty cell of the DEF's size, and placed the three mirrored partitions off their sites. The final step now hands over whole paths. Run 8's final step was redone with that, and its stream reads the partition's LEF.

Results
-------

The flow's own figures, from its final step on extracted wires (functional mode) and from the ECO (shift mode):

=================================================  ===========================  ===========================  ===========================
figure                                             runs 4 and 6 (before)        run 7                        run 8
=================================================  ===========================  ===========================  ===========================
divider tap, levels above a leaf                   3                            6                            6
hold after the tree, SS / FF                       -88.0 / -64.9 ps             +11.4 / +2.4 ps              -53.0 / -18.2 ps
edges over the adjusted capacity                   19,880 (32,304 tracks)       8,236 (12,907 tracks)        3,861 (5,917 tracks)
repair_design buffers, global route                24,674                       683                          664
setup at global route before repair, SS / TT / FF  -233.2 / -29.0 / +6.3 ps     -243.8 / -127.4 / -124.4 ps  -141.0 / -11.4 / -11.2 ps
hold buffers, tree / global route / ECO            8,928 / not recorded / none  9,635 / 12,059 / 4,650       8,781 / 6,898 / 2,438
router violations, route / after the ECO           not routed                   8,495 / 8,356                5,260 / 4,118
setup, func, SS / TT / FF                          not routed                   -395.5 / -290.2 / -236.2 ps  -366.2 / -251.3 / -190.8 ps
hold, func, SS / TT / FF                           not routed                   +8.0 / -25.3 / -52.4 ps      +21.8 / +16.8 / +9.9 ps
hold, shift, SS / TT / FF (ECO)                    not routed                   +24.9 / +16.8 / +9.9 ps      +21.8 / +16.8 / +9.9 ps
cell area without fill                             not routed                   11,712 um2                   11,263 um2
=================================================  ===========================  ===========================  ===========================

The worst setup paths are the AXI outputs behind the stretch register in both runs, then cfg_clk to core_clk transfers in the register block (``u_axi_regs.core_request`` to ``u_axi_core.write_index[1]``, -247.5 ps in run 8) and the configuration bus to the far partition (``u_axi_core.cfg_wr_index`` to ``u_port0``, -195.9 ps at run 8's global route). Cell area is the design's area less the eight partitions (92,686.8 um2) and the 24 buffer macros (6,741.5 um2).

What failed or went unchecked
-----------------------------

Run 7's whole sign-off (``signoff run signoff/usw_top.toml --out build/top-signoff-full``, its log kept in ``build/top-route/run7-signoff``) passed lock, size, design, equiv, rtl, grid and macros. It read the partition's views of 16:18, which no longer matched run 7's layout, so its layout checks judge that mismatch as much as the top:

- routing: 6,135 of 93,741 signal nets open, all at partition pins that moved in the new LEF (``u_port6/bw_class`` from x 174.4 to 164.8 um), besides the rule violations of the router.
- lvs: seven cells differ between the stream and the database (the partition's cell and its placed copies), so no connection was traced.
- gate-level timing: its own extraction left 3,180 nets without connections at the moved pins, and the timer stopped on that SPEF (STA-1670), so no sign-off slack exists for run 7.
- structure: 24 unread inputs (``s_axi_wdata[10]`` and more) have no [[allow]] entry.
- crossings: 28 reset crossings have no [[crossing]] entry in the functional mode.
- bench, coverage, gatesim, power, ir and mutants are open, as the workload test fails on the RTL itself (79.0% of the output line in frame data against 88.6%).

The drc check of run 7 was stopped after 116 of its windows, to leave memory for run 8's checks. It had found 1.62 million markers by then, most of them front-end rules (LIG to gate spacing, 410,000) and via spacing (V1.S.1, 273,000). The three misplaced partitions in run 7's stream overlap the top's cells, so that count says little about the top's wiring.

Run 8 is laid out on the current views and streamed with the partition's LEF. Its quick sign-off (``signoff run build/top-route/usw_top_run8.toml --only slack,electrical,clocks --out build/top-signoff-quick``, a copy of the configuration with run 8's files) read one clean extraction and timed both modes at every corner:

===========================  ==========  ==========  ==========
figure (sign-off, run 8)     SS          TT          FF
===========================  ==========  ==========  ==========
setup, func, registers       -237.3 ps   met         met
setup, func, AXI outputs     -347.1 ps   -237.0 ps   -178.7 ps
hold, func                   +21.9 ps    +16.3 ps    +8.3 ps
setup, shift                 +1489.4 ps  +1557.0 ps  +1594.1 ps
hold, shift                  +21.9 ps    +16.3 ps    +8.3 ps
pins over the slew limit     76          14          12
===========================  ==========  ==========  ==========

Slack failed on 13 of 45,724 register endpoints at SS (``u_axi_regs.core_request`` to ``u_axi_core.write_index[1]``, 1.872 ns in all) and on the five AXI outputs at every corner. Electrical failed on the slew of 76 pins at SS, the worst 505 ps against 320 ps (``_055516_/A``), in both modes. The clocks check had not ended when this record was written. The flow's tree builder put core_clk's sinks (partition pins and memories among them) at 153.5 to 408.9 ps and cfg_clk's registers at 116.8 to 128.2 ps below their mux.

Run 8's whole sign-off (``signoff run build/top-route/usw_top_run8.toml --out build/top-signoff-full-run8``, a copy of the configuration that points at run 8's files) stopped after its lvs check, before drc, routing, slack, clocks and electrical had ended, so those figures come from the quick run or are open. It read the configuration before the crossings and the unread write-data bits were listed, and before the pending rows of the bench existed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed   (24 unread s_axi_wdata bits, now listed)
   FAIL  crossings    1 of 2 items passed   (28 reset crossings, now listed)
   ERROR placement    3 of 4 items passed   (check_placement gave no verdict)
   FAIL  gatesim      20 of 22 items passed (the workload run)
   FAIL  lvs          5 of 7 items passed   (197 shorts, 487 n-wells without a tap)

Of what had ended, lock, size, design, equiv, rtl, grid and macros passed, and gatesim passed 20 of 22 runs on the final netlist, the two others being the workload test that also fails on the RTL.

A second whole sign-off of run 8 (``signoff run build/top-route/usw_top_run8b.toml --out build/top-signoff-run8b``, from a clone at commit 911586c with the configuration pointing at run 8's files) ran every check to its end in both modes. Its verdict was FAIL, with 13 checks passed (lock, size, structure, design, equiv, crossings, grid, rtl, macros, parasitics, corners, exceptions, sdc):

.. code-block:: text

   FAIL  bench, coverage, mutants, gatesim, power, ir   (the workload run, on the RTL of 911586c)
   ERROR placement    check_placement crashed (vector::_M_range_check: __n 682 >= size 399)
   FAIL  routing      4 of 41 items passed
   FAIL  drc          M3.S.6 2, M4.S.2 74, M5.S.2 78, M6.S.2 140, M7.S.2 4, V4 8, V5 42, V6 38 (392 of 1,960 windows)
   FAIL  lvs          197 shorts, 487 n-wells without a tap
   FAIL  slack        func SS -237.3 ps (u_axi_regs.core_request to u_axi_core.write_index, 13 endpoints);
                      AXI outputs -347.1 / -237.0 / -178.7 ps at SS / TT / FF; hold +8.3 ps worst
   FAIL  clocks       clock-pin slew 248.67 ps at TT (u_input_buffer7.ram_in_write_enable[0]/CLK),
                      445 of 13,804 pins over 60 ps, both modes
   FAIL  electrical   76 / 14 / 12 pins over the slew limit at SS / TT / FF
   FAIL  constrained  shift: 17 clock inputs without input delay, 24 partition clock pins without a clock
   FAIL  levels       the partition's report of that time said FAIL
   ERROR goals        bench_max_frame_cycles not measured, as the workload run failed
   FAIL  record       no row in runs/signoff.csv (the run was made without --record)

The drc markers lie in 392 of the deck's 1,960 windows. The deck also reported 383,336 markers in 17 rules that the kit's stock blocks break as well. The two causes of the slack misses were then removed in the RTL and constraints (the AXI handshake gate, and the shift mode's hold repair between the register block and the rest).

Other misses and gaps:

- The AXI outputs behind ``u_reset.stretch`` miss setup or hold at every tap position, because their budget leaves about 30 ps for a path launched from core_clk between two cfg_clk edges. This needs a change of the output budget or of the RTL.
- The router leaves thousands of violations at the buffer macros' pin edges and over the macros, and 220 at the notch ports, which no wire mends. The notch ports need their offset from the notch corner widened, and the buffer macros more room at their pins than 2 um.
- Run 8's hold after the tree and at global route is unmet only on the AXI outputs; every other endpoint was repaired.
- The hold repair at global route adds nearly as many buffers as the tree's (12,059 in run 7, 6,898 in run 8). In run 7, hold from the partitions' outputs into the input buffers' registers read 40 to 50 ps worse at FF on the global routes than on the placement estimate. Why the two estimates differ was not looked into.
- The clock insertion and skew per clock come from the flow's reports only. Sign-off's clock figures of run 8 are in the quick run, and of run 7 there are none.
- The buffer macros have no drawn view, so their cells in the stream are empty.

The picture, redrawn with ``make image-top`` for each run that stands, shows the top signal layer (M7) of release 1.2, whose layout is that of run top_route 25 (``release_1_2.rst``).

.. image:: usw_top_route.png
