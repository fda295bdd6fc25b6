Top: clock trees through the hierarchy, slew and the power grid
===============================================================

Runs 10 to 13 of the top were laid out on the frozen RTL with the
partition of run port_final 3 (``runs/port_closure.rst``) and its views of
both modes, each with ``make final-top LAYOUT_THREADS=8``. They take on the
misses of run 9 (``runs/top_route.rst``): the clock trees balanced among
the top's own sinks only, signal slew on the centre band's long nets, and
the IR drop at one buffer macro.

Causes
------

scan_clk
  Each partition took scan_clk at its pin, straight from the port through
  the buffers that placement gave it as a data net, while the top's
  registers take it behind the clock muxes and the whole core_clk tree.
  The partitions' registers were clocked up to 400 ps ahead of the top's,
  which gave the shift mode's hold of -413.2 ps at SS on 2,230 data pins of
  top registers fed from the partitions. The cfg tree, behind its own mux,
  came about 400 ps ahead of the core tree in test mode, which the false
  hold paths of the shift constraints had hidden.

core_clk
  The tree builder counts each partition's insertion from its view, but
  after the tree the partitions' registers came about 50 ps ahead of the
  top's mean (pins at 157 to 181 ps plus 208 ps inside, against 427 ps),
  and the buffer macros' own leaves ahead by up to 47 ps. That gave the
  4.99% and 2.52% of hold buffers on paths out of the partitions and at
  SRAM launch.

slew
  The 61 pins over the limit in run 9 sit on 32 nets of the centre band,
  24 of them driven by a buffer that repair placed (15 of them BUFx2) with
  one to seven loads, six straight from ``rq_*`` outputs of ``u_port3``,
  one by a hold buffer and one by a flop. Their
  routed length is two to four times their span: net2177 spans 94 x 6 um
  and is 425.7 um long, net3228 spans 84 x 5 um and is 439.3 um long. The
  global route ends with 5,475 edges over capacity on M2, M4 and M6, the
  band's horizontal layers (M7 carries 9.7% of its capacity, vertically),
  and the nets that repair buffered at global route were routed round that
  congestion again. Repair never saw the final lengths.

IR drop
  The worst node, 9.87 mV below VDD, is the buffer macro itself: the cells
  beside it read 5.6 mV, so about 4.3 mV builds up between the M5 straps
  and the macro's M4 supply pins. Over the 8.36 um macro the core grid put
  three VDD straps on M5 at a 2.16 um pitch.

Fixes
-----

* ``cts(test_clock)``: scan_clk gets a tree of its own to the eight
  partitions' pins. Placement's buffers on its net are removed first, and
  the muxes' test inputs are taken off while the tree is built (the tree
  builder traces a clock through a mux whatever its select) and go back
  on at the root. A BUFx12 beside the port drives the root and the muxes
  (``cts(test_port_buffer)``).
* ``cts(align)``: in test mode the cfg mux's test input gets buffers until
  the cfg tree's registers come within half a buffer of the core tree's.
  The generated cfg_clk, defined on the mux output, is deleted for this
  step, since it stops scan_clk there.
* ``cts(balance)``: each partition's core_clk pin and each buffer macro's
  clock pin get buffers until the registers behind them, at the pin's
  arrival plus the view's mean clock tree path, come within half a buffer
  of the top's mean. For scan_clk the partitions' registers came later
  than the top's, so the muxes' test inputs are held back instead, and the
  partitions' pins are then balanced the same way.
* Every net and buffer of scan_clk from the port down is held as built
  (dont_touch), so that the repairs after the tree, which see it as data
  in the functional mode, leave it as balanced.
* The shift constraints lose the false hold paths between the register
  block and the core_clk registers, which now close by hold repair.
* The ECO sizes up the driver of each net over its slew limit on the
  routed wires (a BUFx2 to a BUFx4, two steps up the ladder), or buffers
  it where the driver is no buffer, before its hold repair.
* The buffer macros' grid gets its own M5 straps at half the core pitch,
  eight VDD straps over each macro, joined to M6 (416 vias against 156).

Runs
----

Run 10 (commit 0b8b944 with the tree changes in the working tree) defined
scan_clk at the tree stage without taking the muxes off. The tree builder
traced scan_clk through the cfg mux and built one tree of 631 sinks with
348 to 672 ps of latency, and hold repair after the tree turned that tree's
buffers into delay cells, since in the functional constraints it is data.
The global route ended with 12,722 tracks over capacity and the router
with 57 violations. It was stopped in its ECO.

Run 11 took the muxes off while the tree is built and deleted the
generated cfg_clk for the alignment, which had measured the cfg registers
at 110.7 ps from cfg_clk's own source. The cfg tree then came within
8.2 ps of the core tree in test mode, and the partitions' scan_clk
registers within 2.4 ps of the top's. Shift-mode hold before the ECO
read -62.3 ps at SS, against -413.2 ps in run 9, and the router left no
violation. Its ECO stopped on a port in the list of slew violations.

Run 12 tried a tighter tree (``cts(max_skew)`` 25 ps), setup repair in the
ECO and the test clock's first buffer at its port. The router left 461
violations, the ECO's setup repair routed 17,620 nets again and had 6,128
violations at its third round, and it was stopped.

Run 13 (commit d507e9a, ``make final-top LAYOUT_THREADS=8``) is the one
that stands. The tree stage reports:

.. code-block:: text

   cts: scan_clk drives BUFx12_ASAP7_75t_SL beside its port
   cts: core_clk registers at 507.8 ps in test mode, the latest tree's at 507.8 ps, 0 buffers at u_core_clock_mux.u_mux/A1
   cts: cfg_clk registers at 501.4 ps in test mode, the latest tree's at 507.8 ps, 8 buffers at u_cfg_clock_mux.u_mux/A1
   cts: core_clk registers of the top at 435.1 ps on average
   cts: scan_clk registers of the top at 592.7 ps with 6 buffers at the feed pins, the blocks' latest at 584.3 ps
   cts: 33 nets of scan_clk held as built

The global route ended with 8,553 edges over capacity by 13,288 tracks,
about half as many again as run 9 (6,042 edges, 8,837 tracks), and the
router left 401 violations in the band after its eight rounds. The ECO's
incremental route, on 8,495 nets after 35 slew mends, the hold repair and
the sizing for setup, ended with none. Its first ECO sized two trunk
buffers of the core tree for slew and left hold at -19.8 ps at FF; the
trees are now left as built (commit d507e9a).

=========================================  =====================  =====================
figure (flow's own timing)                 run 9                  run 13
=========================================  =====================  =====================
router violations after the ECO            0                      0
func setup, SS / TT / FF                   +3.2 / +167.7 /        +1.9 / +126.9 /
                                           +193.5 ps              +161.2 ps
func hold, SS / TT / FF                    +16.1 / +13.3 /        +28.4 / +17.9 /
                                           +10.3 ps               +9.8 ps
shift hold before the ECO, SS              -413.2 ps (own check)  -35.2 ps
shift hold after the ECO, SS / TT / FF     not timed after it     +18.1 / +12.6 / +1.3 ps
slew over 320 ps at SS                     61 pins, worst         18 pins, worst
                                           494.7 ps               467.7 ps
=========================================  =====================  =====================

Of the 18 slew pins at SS, 13 are data pins on nets that the ECO's own
incremental route took round the band again after they were mended, and
two are the inputs of the first buffers on the muxes' test inputs, 422 ps,
whose nets are held as built and are driven from the BUFx12 at the
scan_clk port over a long wire. Three clock-tree pins are over the 80 ps
clock-path limit by up to 5.2 ps. These are open (``signoff/pending``).

Whole sign-off of run 13
------------------------

``signoff run signoff/usw_top.toml --record`` ran from a clone of d507e9a on
run 13's build, in both modes, from 07:10. It had the machine to itself
apart from the project's own checks, the two pictures and ``make handoff``,
which ran beside it at the lowest priority on two threads. Each time is the
cumulative time that the command prints when the check ends:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  crossings    4 of 4 items passed, 393 s
   PASS  rtl          6 of 6 items passed, 531 s
   PASS  bench        31 of 31 items passed, 734 s
   PASS  grid         7 of 7 items passed, 886 s
   PASS  coverage     3 of 3 items passed, 940 s
   PASS  gatesim      22 of 22 items passed, 1077 s
   PASS  mutants      2 of 2 items passed, 1393 s
   OPEN  placement    3 of 4 items passed, 1711 s
         error legal: check_placement gave no verdict [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 2143 s
   PASS  macros       11 of 11 items passed, 2160 s
   OPEN  electrical   7 of 13 items passed, 2392 s
         fail slew/func/SS: 15 pins over; worst clkbuf_balance_46/A 0.4821 ns (at most 0.32)
         fail slew/func/TT: 4 pins over; worst clkbuf_balance_46/A 0.4722 ns (at most 0.32)
         fail slew/func/FF: 4 pins over; worst clkbuf_balance_46/A 0.4675 ns (at most 0.32)
         (the same in shift mode)
   PASS  parasitics   3 of 3 items passed, 2392 s
   FAIL  slack        35 of 36 items passed, 2398 s
         fail hold/shift/FF: -0.007416 ns (at least 0), u_port0/rq_bytes[89] to
              u_allocator.head_units[39]$_DFF_P_/D; 32 of 31748 endpoints miss
   PASS  corners      11 of 11 items passed, 2398 s
   PASS  power        20 of 20 items passed, 2560 s
   PASS  drc          3 of 3 items passed, 4199 s
   PASS  exceptions   3 of 3 items passed, 5349 s
   FAIL  clocks       11 of 13 items passed, 5349 s
         fail slew/func/TT: 63.638 ps (at most 60), u_allocator.head_units[261]$_DFF_P_/CLK; 24 of 13805 pins over
         fail slew/shift/TT: the same
   PASS  sdc          37 of 37 items passed, 5361 s
   PASS  constrained  19 of 19 items passed, 5421 s
   FAIL  ir           2 of 3 items passed, 5757 s
         fail pending/drop/VDD: nothing fails under the pending row usw_top:ir:drop/VDD: remove the row

The last checks ended as follows, routing at 6,746 s of cumulative time:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 6746 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: synth_cells=49960 die_area_um2=1.911e+05 core_area_um2=1.8917e+05 cell_area_um2=11107
            wire_length_um=1.3246e+06 power_mw=339.6 setup_slack_ns=0.009096 hold_slack_ns=-0.007416 ...
   SIGNOFF FAIL usw_top (not signed off): 24 passed; failed: ir, slack, clocks; open: placement,
            electrical; not applicable: frozen, antenna, rebuilt, faults, record

The figures went into ``runs/signoff.csv``. Sign-off's die area is the
bounding box, 552.960 x 345.600 um; the L-shaped die less its notch is
156,704 um2. The levels check read the partition's report of run
port_final 3. The IR drop now passes: VDD 1.30% (9.09 mV) and VSS 1.26%, against 1.41%
in run 9, with the buffer macros' denser M5 straps; the check failed only
on the pending row that the run found stale, which is removed. The n-wells
pass LVS (7 of 7) with the fill of the pin strips. The placement check's
crash was tried again and is the same (``__n (which is 642) >= this->size()
(which is 399)``). The misses left are the slew and clock-pin transition on
the centre band's routes, and 7.4 ps of shift-mode hold at FF on paths out
of the partitions, each in ``signoff/pending``.

Runs 14 to 16: estimates, the test clock's feed, placement check, slew
=======================================================================

Run 13's misses were traced to five causes, each read off its logs, its
sign-off reports or a scratch session on its databases:

hold buffers at global route
  With the platform's wire values the estimates on run 13's global routes
  put the core_clk tree at 593.7 ps of latency at SS, against 485.8 ps
  extracted after routing; with the extraction rules read first they put
  it at 485.3 ps. The 100 ps of phantom latency made the top's registers
  capture late against the partitions' views, whose latency is fixed, and
  the repair at global route added 9,355 hold buffers for misses that
  extraction never shows.
test clock's feed
  The clock muxes stand 343 um from the scan_clk port along the band. One
  wire from the port's buffer fed their first buffers: 482 ps of slew there
  (run 13's worst slew pins), and 186 ps of delay, which the flow's timer
  and sign-off's read 9.5 ps apart. That made most of the 8.7 ps between the
  flow's shift-mode hold at FF (+1.3 ps) and sign-off's (-7.4 ps) on
  u_port0/rq_bytes[89] to u_allocator.head_units[39].
clock-pin slew at TT
  The tree aimed its leaves at 61.6 ps at SS (the SDC's 80 ps clock-path
  limit, scaled by the tree builder), and a leaf that routing detoured read
  63.6 ps at TT against the specification's 60 ps.
placement check
  The open tool's check_placement stops with a vector range error only
  while the two placement guides (dbRegion) stand over rows that the
  partitions cut: on run 13's layout it stopped with both guides, passed
  with both removed, and stopped again with every standard cell removed
  but the guides kept only when the rows were cut. The guides steer
  placement; all their members lay inside them.
slew after the ECO
  The ECO mended the nets over 320 ps and then routed again, and its own
  route took other band nets round the congestion; its hold delay cells
  (HB3xp67) drove 100 um wires at up to 387 ps.

Fixes, each in its own commit:

* the router hook reads the extraction rules before global routing, so
  that estimates foretell extraction (``tools/route_hooks.tcl``);
* ``cts(test_feed_step)`` 60 um: repeaters (BUFx12) along the feed from the
  port's buffer to the muxes, five on this placement;
* a tree hook bounds register clock pins at 60 ps slow, of which the tree
  builder aims at four fifths (``tools/cts_hooks.tcl``);
* the final stage counts each guide's members outside it (none) and removes
  the guides before the layout is written;
* the ECO repairs hold with the delay cells (``eco(hold_cells)``), aims
  its slew mends and repairs at 280 ps (``eco(slew_target)``), mends again
  after its hold repair and sizing, and takes a second round while pins
  stay over (``eco(slew_rounds)``).

Runs
----

Run 14 (commit 65304f2) tried a hold margin of 20 ps in the ECO: its hold
repair put 15,217 cells on 10,317 shift-mode endpoints, most of them scan
paths that met, and was to route 29,242 nets again. It was stopped. The
second run 14 (commit 066abe4, margin 10 ps) went to GDS. Its global
route needed 676 hold buffers (9,355 in run 13), with hold before repair at
-16.0 ps at FF (-49.0 ps), and ended with 7,764 edges over capacity by
11,705 tracks (8,553 and 13,288). Detailed routing left no violation (401
in run 13), and the ECO 2,840 hold delay cells. Sign-off on it, with
``--only slack,electrical,clocks,placement``, passed placement (4 of 4)
and every setup and hold item (36 of 36, hold/shift/FF included; the check
failed only on the then stale pending row), and read 29 pins over 320 ps
at SS (worst 418.9 ps at ``_083690_/B``, a port3 output routed to 190 um
over a 95 um span) and 2 at TT and FF; it was stopped in clocks.

A test of ``repair_design -slew_margin 20`` in the ECO, on a copy of run
14's filled database, buffered 163 nets, left 11 pins over after its route,
most of them on its own new buffers, and took func setup at SS to -33.1 ps;
it was not kept.

Run 15 (commit 90761f6) redid the ECO and the final stage of run 14 with
the 280 ps target, from run 14's filled database (the earlier stages are
the same as run 14's). Round one mended 74 nets before and 27 after its
repairs, added 2,881 hold delay cells and routed 4,566 nets again; round two
mended 20 nets, added 398 cells and routed 705. The router ended with no
violation. The final report shows no signal pin over 320 ps at SS, and two
clock-path pins over 80 ps: 82.5 ps at ``clkbuf_leaf_3_core_clk/A`` (a
274 um trunk on a BUFx12) and 81.1 ps at
``u_crossbar.g_output[1].u_gate.u_icg/CLK`` (a leaf routed to 93 um over a
34 um span).

Run 16 (commit 8f87444) sized the drivers of clock nets over 80 ps in the
ECO (``eco(clock_sizing)``, since removed). The larger buffers loaded the
nets above them: the final read 138.3 ps at ``clkbuf_leaf_0_core_clk/A``
and 97.6 ps at a trunk buffer's input, and eight data pins over 320 ps. The
ECO was run again without it (commit be1d3d2; its result is checked
against run 15 below).

=========================================  =====================  =====================
figure (flow's own timing)                 run 13                 run 15
=========================================  =====================  =====================
hold buffers at global route               9,355                  676
global route overflow                      8,553 edges,           7,764 edges,
                                           13,288 tracks          11,705 tracks
router violations after detailed routing   401                    0
hold cells in the ECO                      5,888 buffers          2,881 + 398 delay cells
router violations after the ECO            0                      0
func setup, SS / TT / FF                   +1.9 / +126.9 /        +39.1 / +146.4 /
                                           +161.2 ps              +188.3 ps
func hold, SS / TT / FF                    +28.4 / +17.9 /        +24.4 / +17.6 /
                                           +9.8 ps                +10.1 ps
shift hold after the ECO, SS / TT / FF     +18.1 / +12.6 / +1.3   +24.4 / +17.6 / +10.1
signal pins over 320 ps at SS              18                     0
clock-path pins over 80 ps at SS           3                      2
=========================================  =====================  =====================

Own checks on run 15
--------------------

``make check-cells-top check-slew-top check-clocks-top check-timing-top
check-util-top check-scan-top check-layout-top`` ran on run 15's final
databases, at the lowest priority on two threads beside its sign-off (the
cells check on the first run 15, whose databases are the same, byte for
byte). Flat timing reads both netlists with their SPEF at each corner.

.. code-block:: text

   flat timing    func  setup +43.2 / +149.9 / +189.6 ps, hold +24.4 / +13.8 / +8.0 ps (SS / TT / FF)
                  shift setup +145.5 / +301.0 / +394.5 ps, hold +24.4 / +13.8 / +6.7 ps
   hold buffers   7,688 cells, 5.82% of standard-cell area (limit 7%); 1.76% out of
                  the partitions, 2.84% at SRAM launch, 0.96% on scan shift
   SLVT share     3.4% of 70,400 standard cells
   core_clk       insertion 456.8 ps, skew 47.4 ps (top), 54.4 ps (both levels) at SS
   cfg_clk        insertion 415.9 ps, skew 9.9 ps at SS
   scan_clk       skew 47.4 ps (top), 67.3 ps (both levels) at SS, all 110,469 clock pins reached
   scan shift     100 chains shifted through, 0 bits wrong
   layout         setup +39.1 ps, hold +24.4 ps, 0 failed
   clock slew     FAIL: core_clk 82.5 ps at clkbuf_leaf_3_core_clk/A and 81.1 ps at
                  u_crossbar.g_output[1].u_gate.u_icg/CLK (SS); scan_clk 90.2 ps at
                  clkbuf_leaf_2_scan_clk/A (SS, shift) and 82.6 ps (TT); register
                  clock pins at most 61.2 ps at SS

Against run 13 the flat shift-mode hold moved from -12.4 / -36.2 / -46.5 ps
to +24.4 / +13.8 / +6.7 ps, and the hold buffers from 13.89% to 5.82% of
cell area. The clock slew check was extended in this step from register
clock pins to every pin of the trees, as the clock chapter's limit reads;
on the partition of port_final 3 it then fails in shift mode at the test
inputs of the core and receive clock muxes (142.9 ps at SS at
``u_rx_clock.u_mux/A1``), which one wire from the input buffer at the
scan_clk pin feeds across the partition. Both misses stand in
``signoff/pending``.

Whole sign-off of run 15, stopped after drc
-------------------------------------------

``signoff run signoff/usw_top.toml --record`` ran from a clone of be1d3d2
on run 15's build from 13:18, beside the own checks above at the lowest
priority. Cumulative times as the command printed them:

.. code-block:: text

   PASS  lock 0 s, size 75 s, structure 80 s, design 93 s, equiv 138 s, crossings 403 s,
         rtl 884 s, bench 914 s (31 of 31), coverage 997 s, gatesim 1116 s, grid 1328 s,
         mutants 1435 s, placement 1754 s (4 of 4), lvs 2011 s (7 of 7), parasitics 2464 s
   FAIL  electrical   11 of 13 items passed, 2466 s
         fail slew/func/SS: 15 pins over; worst rebuffer17/A 0.3619 ns (at most 0.32),
              _062051_/B 0.3242 ns (at most 0.32)
         fail slew/shift/SS: the same 15 pins
   PASS  slack        36 of 36 items passed, 2472 s
   PASS  corners, power 2553 s, drc 4526 s (3 of 3)

All 15 pins lie on one net, ``net14``: a BUFx2 (``rebuffer14``) driving 16
loads of the test_mode tree, among them the select and functional inputs of
both clock muxes, over 182 um. Case analysis holds test_mode at 0 in the
functional constraints and at 1 in the shift constraints, so no scene of
the flow timed that net's transitions: the flow read 152.2 ps at
``rebuffer17/A`` and 20 to 53 ps at the other loads, and with the case
analysis released it reads 387.0 ps. Sign-off times the net's slew in both
modes. The run was stopped at 14:37, after drc, so that the machine could
take run 17's sign-off; exceptions, clocks, sdc, constrained, ir, routing,
levels and goals were not run on run 15.

Run 17
------

Run 17 (commit fe9a08b) redid the ECO and final stage of run 15 from the
same filled database with test_mode's case analysis released while the ECO
reads slew (``eco(released_cases)``). It was laid out in a copy of the
build folder beside the sign-off above, at eight threads, and its final
database, DEF, GDS, netlist and SPEF were then copied into the build
folder. Round one found 174 pins over the 280 ps target (154 in run 15),
mended 75 nets before and 27 after its repairs; round two left 6 pins over
280 ps and none over 320 ps. With the case analysis released the flow reads
248.3 ps at ``rebuffer17/A``. The final report reads func setup
+28.9 / +146.6 / +188.4 ps and hold +24.5 / +17.9 / +10.2 ps at
SS / TT / FF, and shift hold +24.4 / +17.8 / +10.1 ps after the ECO; the
router left no violation; the same two core_clk pins stand over 80 ps at
SS (82.4 and 81.0 ps).

Whole sign-off of run 17
------------------------

``signoff run signoff/usw_top.toml --record`` ran from a clone of fe9a08b on
run 17's build from 14:41, in both modes, beside the own checks and
``make handoff`` at the lowest priority on two threads. Cumulative times as
the command printed them:

.. code-block:: text

   PASS  lock 0 s, size, structure, design, equiv 285 s (6 of 6), crossings 432 s,
         bench 771 s (31 of 31), rtl 870 s, coverage 1036 s, gatesim 1106 s,
         placement 1176 s (4 of 4), mutants 1502 s, grid 1542 s, lvs 2022 s (7 of 7),
         power 2029 s (20 of 20), macros 2466 s (11 of 11), ir 2725 s (2 of 2),
         electrical 2775 s (13 of 13), parasitics 2780 s, corners 2784 s,
         slack 2785 s (36 of 36), drc 4178 s (3 of 3), exceptions 5716 s,
         clocks 5716 s (13 of 13), sdc 5728 s (37 of 37), constrained 5800 s (19 of 19)
   PASS  routing 6541 s (6 of 6), goals (2 of 2)
   FAIL  levels       0 of 1 items passed
         fail usw_port: no run of its own has judged this GDS
   SIGNOFF FAIL usw_top (not signed off): 28 passed; failed: levels

The IR drop reads VDD 1.29% (9.06 mV) and VSS 1.23% against the top's
1.4%, with each net fed over its 26 pin shapes on M9. The exceptions check
notes that the multicycle paths at constraints/usw_top.func.sdc lines 77
and 78 need the project's proof or assertion; the assertion
``a_outputs_held_on_cfg_edge`` in ``usw_top_reset``, on in every bench run, gives it.

Every check of the top's own layout passes. The one failure, levels, is
the partition's: its final stage was run again at the start of this work,
since shared layout scripts had changed, and wrote a stream whose bytes
differ from the one that run port_final 3's sign-off judged, while its DEF,
LEF and timing views are the same byte for byte (a clean rebuild at fe9a08b
gives them too); why the stream's bytes differ was not traced. The
partition's whole sign-off on the current stream closes it. Figures:
setup_slack_ns 0.034349, hold_slack_ns 0.008452, power_mw 209.97,
cell_area_um2 10099, wire_length_um 1.2815e+06 (``runs/signoff.csv``).

Run 18: a bound on the tree's wires (second attempt at clock slew)
------------------------------------------------------------------

Cause read on run 17's final database: the two pins over 80 ps at SS
outside leaves hang on trunk nets that one BUFx12 drives across the band,
``clknet_1_0__f_core_clk`` (273.6 um routed, 234.4 um between its pins,
three loads, 82.4 ps at ``clkbuf_leaf_3_core_clk/A``) and
``clknet_4_1__f_scan_clk`` (241.1 um, 226.1 um, two loads, 86.6 ps at
``clkbuf_leaf_2_scan_clk/A`` in shift mode). The third pin, a clock gate's
at 81.0 ps, is on a leaf that routing detoured.

Run 18 (commit 38074b4 with the top's settings in the working tree, the
partition of run port_final 4) built the tree with no more than 200 um
between two tree cells (``-distance_between_buffers``) and leaves bounded
at 50 ps slow (an aim of 40 ps) for the detoured leaf. It went to GDS in a
build folder of its own; its ECO was stopped once when release 1.0's
sign-off began and run again from the filled database afterwards.

.. code-block:: text

   figure (flow's own timing)            run 17                 run 18
   tree, largest slew at a register      51.6 ps                58.6 ps
   longest trunk nets, routed            273.6 / 268.7 um       258.7 / 251.4 um
   ECO, nets routed again (round one)    4,568                  7,382
   ECO, pins over 280 ps after round 2   6                      26
   final setup at SS                     +28.9 ps               +6.4 ps
   final hold at SS / TT / FF            +24.5 / +17.9 / +10.2  +29.8 / +19.5 / +5.6 ps
   own clock slew check, core_clk        82.4 ps (SS)           97.7 / 90.1 / 87.1 ps (SS / TT / FF)
   own clock slew check, scan_clk        86.6 ps (SS, shift)    79.6 ps (SS, shift)

The bound limits the way from a driver to each of its loads, not the wire
of a net whose loads lie on both sides of it, so the trunk nets stayed
about as long (``clknet_2_1__f_core_clk`` 258.7 um to three loads), and the
worst core_clk pin, now ``clkbuf_2_0__f_core_clk/A``, got worse at every
corner. The lower leaf aim gave more leaf buffers and a larger ECO, which
cost 22.5 ps of setup. Both settings were dropped; the bound stays
available as ``cts(buffer_distance)``, unset.

Runs 19 and 20: the top on the partition of run port_final 4
------------------------------------------------------------

Both runs went from synthesis to GDS at eight threads, each in a clone and
build folder of its own, on the partition of run port_final 4 (scan_clk feed
repeaters, ``port_closure.rst``).

* Run 19 (commit 7770a1b): the top's settings of run 17. It shows what the
  partition's change alone does at the top.
* Run 20 (7770a1b with the tree step and top settings in the working tree,
  the third attempt at the top's clock slew): after the tree is built, each
  trunk net of up to four loads whose pins span over 150 um gets a copy of
  its driver for each further load, beside the driver and on its input. It
  copied the drivers of ``clknet_0_core_clk`` (190.5 um, 3 loads),
  ``clknet_leaf_0_core_clk`` (191.1 um, 3 loads) and
  ``clknet_4_1__f_scan_clk`` (230.1 um, 2 loads). After it no core_clk or
  scan_clk trunk spans over 141 um at the tree stage.

.. code-block:: text

   figure                                 run 17          run 19            run 20
   global route, setup / hold at SS       -19.3 / +26.0   +13.2 / +28.9     -1.1 / +28.2 ps
   router violations, detailed route      0               412               0
   router violations after the ECO        0               14                18
   ECO, pins over 280 ps after round 2    6               21                3
   final setup at SS                      +28.9           +69.2             +52.4 ps
   final hold at SS / TT / FF             +24.5 / +17.9 / +10.2   +29.8 / +18.8 / +6.2   +28.4 / +18.4 / +10.2 ps
   own clock slew check, worst at SS      82.4 (core_clk) 86.0 (12 pins)    94.0 ps (1 pin)
                                          86.6 (scan_clk)
   own clock slew check at TT / FF        pass            79.0 / 79.1       88.7 / 86.7 ps

Run 17's global route and detailed route are run 14's, whose filled
database it took; its final figures are those of release 1.0.

In run 20 the trunk nets that failed before pass; the one pin over the
limit is ``clkbuf_2_0_0__018655_/A`` on the divided clock's tree, on a
net of four loads that spanned 146 um at the tree stage, under the 150 um at
which drivers are copied, and was routed longer. In run 19 the worst pins
are the inputs of two leaf buffers of the same tree (86.0 ps). The trees and
their routes differ from run to run with small changes to the partition's
views, and the centre band's routing leaves the ECO's router with 14 and 18
violations where run 17's ECO had none.

Neither run can stand: each leaves router violations. The flow went back to
release 1.0's tree step, so that the committed scripts rebuild release 1.0's
layouts. The feed repeaters stay in the history (commit 38074b4); run 20's
driver copies were run from a working tree and not committed, and are
described above. The clock slew check stays open
at the top after three attempts (runs 16, 18 and 20), with its best figure
from run 17 (release 1.0): 82.4 ps (core_clk) and 86.6 ps (scan_clk, shift)
at SS, TT and FF passing. The cause is the length of the trunk nets across
the centre band, which the tree builder draws from one driver to loads on
both sides of it, and the detours of the band's routing; the next attempt is
copying drivers down to about 120 um of span together with room for the
router in the band, judged on a run that routes with no violation.

Runs 21 and 22: copies at 120 um and slow leaves split in the ECO (fourth attempt)
-------------------------------------------------------------------------------

Run 21 went from synthesis to GDS at eight threads on the flow of commit
c7aa23f (partition of port_final 4, top trunk nets of up to four loads over
120 um get a copy of their driver for each further load). Its working tree
also held two ECO additions that stayed idle in it: a split of slow clock
leaves (unset) and a clean-up route (not reached, since the ECO's own route
ended with no violation).

The tree step copied the drivers of seven trunk nets: ``clknet_0_core_clk``
(190.5 um), ``clknet_3_0__f_core_clk`` (140.6 um),
``clknet_leaf_0_core_clk`` (191.1 um), ``clknet_0__018655_`` (134.8 um),
``clknet_2_0_0__018655_`` (146.0 um, the net of run 20's 94.0 ps pin),
``clknet_4_0__f_scan_clk`` (123.8 um) and ``clknet_4_1__f_scan_clk``
(230.1 um).

.. code-block:: text

   figure                                   run 21
   global route overflow                    13,280 tracks (tightest gcell 136% at (303.2, 130.0) um)
   global route, setup / hold at SS         -110.3 / +28.6 ps
   router violations, detailed route        0 (1,545 s)
   router violations after the ECO          0 (ECO 1,155 s)
   flow, shift mode before the ECO, hold    -61.1 / -55.5 / -56.1 ps (SS / TT / FF)
   final setup at SS                        +19.3 ps
   final hold at SS / TT / FF               +28.9 / +17.7 / +10.1 ps
   own clock slew check, SS                 16 pins over 80 ps, worst 89.4 ps at clkbuf_macro_17/A
   own clock slew check, TT / FF            pass
   partition's own clock slew check         not run here (port_final 4: 61.2 ps)

The global route's worst setup path (``u_probe.select[5]`` to
``u_probe.loaded``, -110.3 ps) ran through nets that the incremental global
route after hold repair had taken round the band's congestion (the
incremental route of 19 nets left an overflow of 21,624 tracks before it
rerouted the nets around them); detailed routing brought it to -14.0 ps in
the functional mode, and the ECO's sizing to +19.3 ps.

Every trunk net now reads under 80 ps (``clknet_0__018655_`` 76.6 ps with its
three copies on it). All 16 pins over the limit hang on one leaf net,
``clknet_leaf_93__018655_``: a BUFx8 to 16 loads (nine leaf buffers, four
memory leaf buffers, three clock gates) whose pins span 77.6 um and whose
route ran 157.3 um round the band's congestion.

The partition's whole sign-off on this build (the layout of port_final 4)
gave SIGNOFF PASS (``port_closure.rst``).

Trials of the ECO on run 20's filled database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two ECO additions were tried on run 20's filled database, at four threads,
with the outputs written beside the run's own:

* Clean-up route: the nets named by the ECO's 18 remaining violations and
  every net on a standard cell within 2 um of them (1,058 nets) were taken
  up and routed again with the router's full count of rounds. The route
  ended with 2,324 violations, and a second round (7,827 nets) with 10,192.
  The clean-up was dropped.
* Split of every clock net over 70 ps after routing, trunks included: the
  copy of the divided clock's root driver moved the arrival of half that
  tree, and after the route hold read -16.9 ps at TT and -34.0 ps at FF in
  shift mode, and the root net 137.4 ps. The trial was stopped in its
  second round, and the split limited to nets with at most 400 clock sinks
  below them.

Run 22: slow leaves split in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 22 ran the ECO and final stages again on run 21's filled database (copied
into a build folder of its own, eight threads), with leaf nets over 70 ps
after routing split in the ECO: a copy of the driver beside it, on the same
input, takes the loads beyond their median along the longer side of their
spread. The first round split ``clknet_leaf_10__018655_`` (70.5 ps, 391 sinks
below), ``clknet_leaf_11__018655_`` (71.2 ps, 199), ``clknet_leaf_93__018655_``
(88.7 ps, 206) and ``clknet_leaf_104__018655_`` (73.7 ps, 78); the second
split ``clknet_4_5__f__018655_`` (76.1 ps, 199).

.. code-block:: text

   figure                                   run 21                      run 22
   router violations after the ECO          0                           0
   final setup at SS                        +19.3 ps                    +25.1 ps
   final hold at SS / TT / FF               +28.9 / +17.7 / +10.1 ps    +29.5 / +18.2 / +10.0 ps
   own clock slew check, SS                 89.4 ps (16 pins)           90.1 ps (2 pins)
   own clock slew check, TT / FF            pass                        86.6 / 86.2 ps (2 pins)
   partition's own clock slew check         -                           pass (every corner)

``clknet_leaf_93__018655_`` and its loads pass in run 22. The two pins over
the limit are the inputs of ``clkbuf_4_5__f__018655_`` and of its copy from
the second round: the copy's input joined the net above, whose wire was
routed again through the band. The split is therefore made in the first
round alone, and only where the driver's input reads at most 60 ps.

Run 23: splits in the first round alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 23 is run 22 again at commit 558434b's ECO and settings: the split is made
in the ECO's first round alone, and only where the driver's input reads at
most 60 ps (on run 21's filled database, eight threads). The first round
split the same four leaf nets as run 22 (the divided clock's root net, at
76.5 ps with 69.6 ps at its driver's input and 1,784 sinks below, and
``clknet_leaf_102__018655_``, 577 sinks below, were left as they were); the
second round mended data slew and hold only.

.. code-block:: text

   figure                                   run 21            run 22            run 23
   router violations after the ECO          0                 0                 0
   ECO, pins over the slew targets after    18                22                5
     round 2 (280 ps data, 80 ps clock)
   final setup at SS                        +19.3 ps          +25.1 ps          +19.1 ps
   final hold at SS / TT / FF               +28.9 / +17.7 /   +29.5 / +18.2 /   +29.4 / +18.1 /
                                            +10.1 ps          +10.0 ps          +8.9 ps
   own clock slew check, SS / TT / FF       89.4 / pass /     90.1 / 86.6 /     76.8 / 72.2 /
                                            pass ps           86.2 ps           71.7 ps

Run 23 passes the project's clock slew check at every corner in both modes:
core_clk (and scan_clk in shift mode) reads at most 76.8 ps at SS, at
``clkbuf_2_0_0__018655__copy_2/A``, one of the tree step's copies on the
divided clock's root net; cfg_clk reads 60.9 ps. The partition, the same as
port_final 4, reads 61.2 ps. Commit 558434b holds this flow, and release 1.1
was built from it: its top failed sign-off on signal slew and the project's
skew check (below and ``release_1_1.rst``), and the flow went back to
release 1.0's scripts at commit 21b885b.

Clock skew on runs 21 and 23
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's clock check, run on both layouts, finds the top's own sinks
over the 60 ps skew budget at SS, where release 1.0 read 47.4 ps:

.. code-block:: text

   figure (own clock check, SS)             release 1.0       run 21            run 23
   core_clk, top's registers                409.1 - 456.4     399.0 - 456.0     394.9 - 462.1 ps
   core_clk, buffer macros                  -                 409.4 - 472.3     413.0 - 465.0 ps
   core_clk skew among the top's sinks      47.4 ps           73.3 ps           70.1 ps
   scan_clk skew (shift), top / levels      47.4 / 65.5 ps    73.3 ps (top)     70.1 / 75.8 ps
   core_clk skew at TT / FF                 44.5 / 44.5 ps    not run           52.5 / 44.4 ps

In run 21, before any ECO split, the latest sink is a memory's read clock
(``u_input_buffer2.g_ram[1]``, 472.3 ps), whose own leaf buffer hangs on the
detoured leaf ``clknet_leaf_93__018655_``; the registers alone span 57.0 ps.
In run 23 the earliest registers (394.9 ps) hang below the ECO's split of
``clknet_leaf_10__018655_``, and the latest (462.1 ps) on the crossbar's
gated input 7. The tree step's copies are made after the tree builder has
balanced the tree, so the copied branches, each with a lighter load, run
ahead of the rest, and a split leaf's half does the same. Both changes
therefore need the branches balanced again after them; that has not been
tried yet.

Runs 24 and 25: the tree balanced again on the routed wires (fifth attempt)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's top sinks were mapped before any change, with the project's
own loading of the final netlists and SPEF at SS: each register's leaf net
and the tree cells above it. The earliest registers (394.9 to 413 ps) all
hang below ``clknet_2_0_0__018655__copy_3`` and ``copy_2``, two of the four
copies of the tree step on the 146 um net of the second level, and the
latest (up to 465.0 ps) below ``clknet_0__018655__copy_1``, the root's own
copy, which drives the other half of the tree. By half, the mean arrival
moved from the tree step's estimate to the routed wires by -5.7 to +2.0 ps
on the copies' branches and +18.4 ps on the root copy's half, whose branches
pick up a few ps on every wire and cell down to the leaves (the clock gate
of the crossbar's input 7: 428.3 ps estimated, 462.0 ps routed). Across all
leaf nets the routed arrival correlates with the estimate at 0.46 (mean
+9.0 ps, standard deviation 11.6 ps), so a balance made on the tree step's
estimates cannot place the routed skew: a compensation of each copy's speed-up
at the tree step, tried on release 1.1's placed database (no route), put
its buffers on the root copy's half, the half that routing makes latest,
and was dropped.

The balance therefore runs in the ECO, on the extracted routed wires, in its
first two rounds (``eco(clock_balance)``): below the mux output of core_clk's
tree, a branch whose earliest sink comes more than 50 ps before the tree's
latest gets a BUFx4 (about 20 ps at SS) ahead of it, as high in the tree as
its latest sink allows. Leaf splits were raised from 70 to 75 ps, so that
only the detoured leaf ``clknet_leaf_93__018655_`` (88.7 ps) is split, and
the ECO got a third round, with a hold margin of 0 there, for the pins that
the second round leaves over the 280 ps slew target (at that margin the
repair still pads endpoints that meet hold too narrowly by its own rule:
189 endpoints, 111 buffers, in run 25's third round).
Both runs below are the ECO and final stages on release 1.1's filled
database (the same bytes as the release 1.2 build's, below), at six
threads.

* Run top_route 24 (commit 982dc2a, no bound on where the buffer goes): the
  first round put the buffer ahead of ``copy_3``, on the 135 um root net
  of the tree, which was then routed again round the band's congestion; the
  half of the tree on that net came 30 ps later, the spread rose from
  54.8 ps to 76.2 ps (shift mode, SS), hold fell to -17.2 ps at FF and
  func setup to -4.7 ps at SS, and the second round's balance chose the
  other half's root input. It was stopped in its second round.
* Run top_route 25 (commit f747956): a buffer goes only where the net that
  feeds it spans at most 80 um, lower in the tree otherwise. The first round
  put one buffer ahead of ``clkbuf_3_3__f__018655_``, below ``copy_3``, on a
  58 um net; after its route the tree spread 49.2 ps, within the window, and
  the second round added none. The three rounds inserted 2,696, 710 and 111
  hold buffers and routed 4,414, 1,105 and 168 nets again; the router ended
  each round with 0 violations.

.. code-block:: text

   figure                                   release 1.1         run 25
   ECO, pins over the 280 ps target after   5 (round 2)         4 (round 2), 0 (round 3)
   ECO, tree spread after round 1 (shift)   -                   49.2 ps
   router violations after the ECO          0                   0
   own timing, func setup SS                +19.1 ps            +25.8 ps
   own timing, hold SS / TT / FF (func)     +25.8/+14.2/+8.0    +25.8 / +14.2 / +8.0 ps
   own timing, shift hold FF                +7.1 ps             +7.1 ps
   own clock check, core_clk top skew       70.1 ps             51.9 ps (SS), 43.5 (TT), 44.1 (FF)
   own clock check, scan_clk top skew       70.1 ps             51.9 ps (SS)
   own clock slew check, SS / TT / FF       76.8/72.2/71.7 ps   77.0 / 72.4 / 71.8 ps

In run 25 every one of the project's clock, clock slew and timing checks of
the top passes at every corner in both modes. The worst tree pin is
``clkbuf_2_0_0__018655__copy_2/A`` on the root net of the tree (77.0 ps at
SS, limit 80), which the ECO leaves as routed, since it has 1,784 sinks
below.

Release 1.2 (commit f747956, ``release_1_2.rst``) rebuilt run 25's top from
a clean checkout at eight threads: its filled database and every figure of
its ECO rounds are run 25's, and its final DEF is run 25's byte for byte.
Both levels pass their whole sign-off there (the top with setup +32.0 ps,
hold +4.0 ps at FF, no signal slew over 320 ps, IR drop 1.297%), and every
own check of both levels passes. This closes the clock slew class at the
top on the fifth attempt.
