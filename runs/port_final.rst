Partition on the frozen RTL
===========================

The partition was rebuilt to GDS at commit 6e0ce32, on the RTL of the
cut-through transmitter (5b5c6d7) and the AXI handshake gate (b0d5160),
with ``make final-port abstract-port LAYOUT_THREADS=8``. It was judged by
the project's own checks (``make check-timing-port check-util-port
check-clocks-port check-cells-port check-slew-port check-scan-port``) and by
a whole sign-off run with ``--record``, which passed.

Changes since the previous partition run
----------------------------------------

The first build on the new RTL, with the flow unchanged, failed two
targets. Its clock-pin transition reached 94.6 ps at TT and
131.7 ps at SS on 22 read-data flops of the replay macro, and its hold
buffers took 7.70% of the cell area.

The tree builder leaves the macros' clock pins off the tree, and the flow
then hangs each pin on the leaf of its nearest register. The replay
macro's pin is 25 fF, the load of about 50 flop clock pins. It landed on a
BUFx4 leaf of 22 registers. The pin now gets a BUFx8 of its own beside the
macro, fed from the net above that leaf (``cts(macro_buffer)``), so the
macro stays at leaf depth.

Of the 4,764 hold buffers on scan shift paths, 4,624 stood on the 6,876
chain links that join flops behind different clock gates, or a gate and the
free branch, whose leaves differ in arrival. The stitch now keeps the flops
of each clock gate together (``scan(by_clock_gate)``), each group in the
usual serpentine order and the nearest group next. Links between gates
fell to 407. The flop-to-flop scan wiring grew from 17.1 to 25.1 mm, and the
routed wire length fell slightly.

====================================  =======================  =======================
figure                                first build, new RTL     this run
====================================  =======================  =======================
standard cells                        42,439                   38,207
clock-pin transition, SS / TT / FF    131.7 / 94.6 / 75.6 ps   61.2 / 44.7 / 37.6 ps
hold-buffer share of cell area        7.70%                    3.57%
hold buffers on scan shift paths      4,764 (4.96%)            826 (0.90%)
core_clk skew, SS                     41.2 ps                  19.1 ps
setup / hold at SS (flow's report)    +69.5 / +20.2 ps         +80.3 / +28.8 ps
====================================  =======================  =======================

Own checks
----------

.. code-block:: text

   utilization of the core less macros             63.2%        64%
   func   SS     setup          80.3   hold   28.8
   func   TT     setup         178.5   hold   16.1
   func   FF     setup         212.3   hold    9.3
   shift  SS     setup        2013.0   hold   28.8
   shift  FF     setup        2099.8   hold    8.3
   core_clk  10446 sinks  211.4 to 230.4 ps  skew 19.1 ps   (SS, from the partition pin)
   rx_clk     1465 sinks  188.7 to 202.8 ps  skew 14.0 ps   limit 380 / 60
   tx_clk      169 sinks  110.4 to 112.2 ps  skew  1.9 ps   limit 380 / 60
   worst clock-pin transition 61.2 ps at SS, limit 80
   SLVT share by count                        2.1%        32.0%
   hold-buffer share of area                 3.57%         7.0%
   scan shift 826 buffers 0.90%, RMMI outputs 1555 1.84%, partition inputs 367 0.44%, SRAM launch 200 0.26%
   11 scan port pairs, longest chain 1306 flops, limit 1400; shift simulation 11 passed, 0 failed

The RMMI outputs now hold the largest share of hold buffers. Their minimum
output delay of -100 ps asks for about 100 ps of delay at FF on each of the
144 outputs.

Sign-off
--------

``signoff run signoff/usw_port.toml --record`` (build/signoff-port):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed   (36 of the die's 132 windows)
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.4%, branches 98.5%)
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        6 of 6 items passed   (16.07 mW, workload, TT)
   PASS  ir           2 of 2 items passed
   figures: synth_cells=32574 die_area_um2=11636 core_area_um2=11173 cell_area_um2=6953
            setup_slack_ns=0.084588 hold_slack_ns=0.007156 timed_endpoints=62101
   SIGNOFF PASS usw_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off reads setup +84.6 ps and hold +7.2 ps, against +80.3 and +8.3 ps
from the project's flat timing of the same netlist and SPEF. Its drc check
ran the deck on 36 windows of 132 and did not judge 28,530 markers in 12
rules that the kit's stock blocks break as well. LVS traced the stream's
metal to the cells' pins, since the kit has no LVS deck, and took the replay
macro as its LEF pins. Six mutants survive in the partition's runs, listed
in ``runs/function.rst``.

The picture, redrawn with ``make image-port`` for each run that stands, shows the top signal layer (M6) of run port_final 4, the partition of release 1.2 (``port_closure.rst``, ``release_1_2.rst``).

.. image:: usw_port_route.png
   :width: 480
   :alt: the routed partition, top signal layer M6, with the replay macro on the right edge
