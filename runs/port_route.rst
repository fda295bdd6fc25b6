Partition clock tree, routing and GDS
=====================================

The partition was taken from its placement through the clock tree, timing repair at SS, TT and FF, global and detailed routing, fill, a routed ECO and the final outputs with ``make final-port LAYOUT_THREADS=8``. The RTL and constraints were edited by others while these runs went on, so the last run started from commit b37f40e with the working tree's RTL, the new clock transition limit of 80 ps and the shift mode's scan_in budget of 2.5 ns.

Clock tree
----------

The replay memory's clock pin is taken off its net before the tree is built and hung on the leaf of the nearest register of that net afterwards (9.5 um away). Clock wires are estimated on M5 and the tree is built of SLVT BUFx4 to BUFx12 with a skew bound of 40 ps. The tree builder reported these trees at SS:

=========  ==============  =========  ==================
clock      latency (ps)    skew (ps)  slew at flops (ps)
=========  ==============  =========  ==================
core_clk   199.9 to 229.3  29.4       61.4
rx_clk     185.7 to 193.7  8.0        39.7
tx_clk     110.7 to 111.7  0.9        25.1
=========  ==============  =========  ==================

Hold repair
-----------

The first repair used a hold margin of 15 ps and stopped at the 20% buffer limit after 6,451 hold buffers, with 10,140 endpoints under the margin at FF. Nearly all of them were scan shift paths, a flop's QN straight into the next flop's SI (3,692 on core_clk, 994 on rx_clk), which stay timed in the functional SDC because scan_en is left free there. The margin is now 6 ps, the figure by which flat timing reads a partition's hold worse than the partition alone. That gave 5,443 hold buffers at the tree and 650 more at global route.

The routed partition then failed hold in shift mode only (signoff, 16 to 21 endpoints, -54.2 ps at SS). These are the Gray pointer synchronizers between the FIFOs' two sides, which the functional SDC cuts for hold but which shift on one scan_clk. The ECO stage reads the shift SDC, extracts the routed wires, repairs hold and routes the touched nets again. It read -52.8 ps at SS before the repair, against -54.2 ps by signoff, added 822 hold buffers (156 endpoints under the 6 ps margin), routed 1,822 nets again and ended with no router violation.

.. code-block:: text

   eco_before: SS  setup -388.9 ps  hold -52.8 ps
   eco_before: FF  setup -350.0 ps  hold -39.9 ps
   eco: 822 hold buffers inserted
   eco: 1822 nets routed again
   eco_after: SS  setup -389.0 ps  hold 23.5 ps
   eco_after: FF  setup -350.1 ps  hold 6.0 ps

Results
-------

==============================  ==================  =================
figure                          before (placement)  after (final)
==============================  ==================  =================
setup WNS, func, SS             +69 ps (ideal)      +68.9 ps
setup WNS, func, TT / FF                            +174.5 / +211.6 ps
hold WNS, func, SS / TT / FF    not run             +23.5 / +13.3 / +6.0 ps
hold WNS, shift, SS (signoff)                       -54.2 ps, then met
setup WNS, shift (signoff)                          -390.6 ps
global route edges over the     not run             24 (25 tracks), all with free tracks
adjusted capacity
router violations               not run             0
cell area                       7,307 um2, 66%      7,960 um2, 72%
==============================  ==================  =================

Sign-off (``signoff run signoff/usw_port.toml --out build/pd-signoff-port-full``) passed 24 checks, among them placement, grid, macros, lvs, drc (0 violations), routing (0 router violations), clocks, electrical, equiv, gatesim, power and ir, and its slack figures agree with the flow's final report to within 7 ps:

=====================  ==========  ==========  ==========
figure (signoff)       SS          TT          FF
=====================  ==========  ==========  ==========
setup, func            +75.6 ps    +189.7 ps   +218.6 ps
hold, func and shift   +22.5 ps    +12.8 ps    +5.7 ps
setup, shift           -390.6 ps   -365.4 ps   -350.6 ps
mean clock arrival     205 ps      155 ps      128 ps
(core_clk)
mean clock arrival     180 ps      136 ps      110 ps
(rx_clk)
mean clock arrival     109 ps      83 ps       69 ps
(tx_clk)
=====================  ==========  ==========  ==========

Its clock skew figure is 99 ps and its port skew 80 ps, against the plan's 60 ps a domain; the clocks check itself passed. Utilisation is 71.6%, cell area 7,215 um2 without fill and taps, power 15.7 mW and IR drop 0.17%.

It failed:

- slack: setup in shift mode by 391 ps at SS, on the 144 RMMI receive inputs into the falling-edge capture flops. The shift SDC gives these inputs 5 ns of the 10 ns scan_clk period outside, and a falling-edge flop captures at 5 ns, so no layout can meet it. The SDC needs the budget that scan_in got (2.5 ns).
- structure: xo_first is an unread input with no [[allow]] entry.
- crossings: 2,333 crossings with no [[crossing]] entry in the functional mode.
- record: runs/signoff.csv has no row for usw_port yet (a run with --record).

The fakeram has no drawn view, so its cell in the GDS is empty. The three SPEF files are one extraction, since the kit has one set of RC rules.

The picture below is redrawn for each run that stands and shows run port_final 4, the partition of release 1.2 (``port_closure.rst``), not this run.

.. image:: usw_port_route.png
