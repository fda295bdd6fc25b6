Partition on the frozen RTL
===========================

The partition was rebuilt to GDS at commit 49e892a, the RTL freeze, with
``make final-port LAYOUT_THREADS=8`` and its views with ``make
abstract-port``, then judged by the project's own checks (``make
check-util-port check-timing-port check-clocks-port check-cells-port
check-slew-port check-scan-port``) and by a whole sign-off run with
``--record``. The flow is that of run port_route; since then the shift-mode
budgets of scan_in and the receive inputs are a quarter of the scan period,
which cleared the shift-mode setup miss of -391 ps.

Own checks
----------

.. code-block:: text

   utilization of the core less macros             63.4%        64%
   func   SS     setup          62.8   hold   22.5
   func   TT     setup         167.6   hold   12.8
   func   FF     setup         203.7   hold    6.1
   shift  SS     setup        1953.0   hold   22.5
   core_clk  10433 sinks  214.9 to 235.7 ps  skew 20.8 ps   (SS, from the partition pin)
   rx_clk     1465 sinks  172.4 to 185.2 ps  skew 12.9 ps   limit 380 / 60
   tx_clk      169 sinks  112.7 to 116.2 ps  skew  3.5 ps   limit 380 / 60
   worst clock-pin transition 76.5 ps at SS, limit 80
   SLVT share by count                        2.1%        32.0%
   hold-buffer share of area                 7.28%         7.0%   FAIL
   scan shift 4576 buffers 4.65%, RMMI outputs 1493 1.68%, SRAM launch 309 0.39%
   11 scan port pairs, longest chain 1304 flops, limit 1400; shift simulation 11 passed, 0 failed

The hold buffers miss their budget by 0.28% of the cell area. Most stand on
scan shift paths, a flop's QN straight into the next flop's SI, which the
functional SDC times because scan_en is free there, and on the RMMI outputs,
whose minimum output delay of -100 ps asks for about 100 ps of delay at FF on
each of the 144 outputs. Neither was reduced in this run.

Sign-off
--------

``signoff run signoff/usw_port.toml --record`` (build/lead-signoff-port2):

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.429 ps (at most 60), u_link_tx.u_ram.macro_data[63]$_DFF_P_/CLK; 6 of 12066 pins over
   OPEN  bench        14 of 15 items passed   (workload: 79.0% of the line against 88.6%)
   OPEN  coverage, mutants, gatesim, power, ir   (need every run to pass)
   figures: synth_cells=32326 die_area_um2=11586 core_area_um2=11124 cell_area_um2=7234.1
            setup_slack_ns=0.0668 hold_slack_ns=0.005868 timed_endpoints=62036

Sign-off reads setup +66.8 ps and hold +5.9 ps, against +62.8 and +6.1 ps
from the project's flat timing of the same netlist and SPEF. The clock-pin
transition limit of 80 ps at SS is applied by sign-off as 60 ps at TT, and
six read-data flops of the replay macro, on one leaf of 41 sinks driven by a
BUFx12, reach 60.4 ps there. Smaller leaf clusters near the macro would
mend it; the run was not repeated, because the top is built on these views.

Not run in this record: coverage, mutants, gate-level simulation, power and
IR drop, which need the workload run to pass. An earlier run on the same
layout flow (port_route) read 15.7 mW and 0.17% IR drop.
