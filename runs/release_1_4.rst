Release 1.4
===========

Release 1.4 lays both levels out again with the partition's receive budget
counted from rx_clk at its pin, as the locked limits now time the RMMI
receive inputs (commit d52139e), and with the top's tree step and ECO changed
for the new partition's views (commit 6da13cc). Its layouts are those of runs
port_final 10 and top_route 44 (final DEFs ``71ef760e...`` and
``7b69466d...``, SHA-256), which commit b897cfc builds. The RTL is that of
release 1.3.

How it was built and signed off
-------------------------------

One ``make signoff`` ran in a clean clone of the repository at commit
b897cfc with an empty ``build/``, from 08:56 to 11:08 (131 min 35 s, exit
0): synthesis and layout of the partition, its floorplan, layout and
equivalence checks, its sign-off (``signoff run signoff/usw_port.toml
--record``) beside the top's synthesis and layout, the top's checks, the
top's sign-off once the partition's had ended, then ``make checks`` and
``make checks-selftest``. Its final DEFs are those of runs port_final 10 and
top_route 44 in the working folder, byte for byte. The figures below come
from that run.

Verdicts
--------

.. code-block:: text

   usw_port   SIGNOFF PASS usw_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
              record (16 figures written to runs/signoff.csv)
   usw_top    SIGNOFF PASS usw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
              (17 figures written to runs/signoff.csv)

   usw_port   lock 0 s, placement 30 s, size 40 s, grid 41 s, structure 44 s, macros 49 s, design 83 s
              (14 of 14), crossings 133 s, equiv 179 s, parasitics, electrical (13 of 13), corners,
              slack 193 s (36 of 36), lvs 209 s, rtl 481 s, exceptions 817 s, clocks 817 s (16 of 16),
              sdc (23 of 23), constrained, routing 985 s, drc 1106 s, bench 1111 s (18 of 18), coverage
              1194 s, gatesim 1848 s (24 of 24), power 1924 s, ir 1997 s, mutants 2418 s, goals
   usw_top    lock, size 53 s, structure, design 67 s (14 of 14), equiv 125 s, crossings 280 s, rtl 442 s,
              grid 514 s, bench 642 s (32 of 32), coverage 696 s, gatesim 1053 s (24 of 24), placement
              1358 s, lvs 1390 s, electrical 1752 s (13 of 13), parasitics, corners, slack 1757 s
              (36 of 36), macros 1838 s, mutants 3107 s, drc 3534 s, exceptions 3802 s, clocks 3802 s
              (13 of 13), sdc (37 of 37), constrained 3831 s, power 3970 s (20 of 20), ir 4540 s,
              routing 4888 s, levels (1 of 1: usw_port's report in the same build says PASS), goals
              (2 of 2)

Figures
-------

Sign-off's figures, as ``--record`` wrote them (``runs/signoff.csv``), and
items of its reports:

.. code-block:: text

   usw_port  synth_cells=32623 die_area_um2=11636 cell_area_um2=6973.98 power_mw=16.0669
             setup_slack_ns=0.055768 hold_slack_ns=0.002639
             setup func +55.8 / +140.4 / +127.4 ps (SS / TT / FF; at TT and FF a receive input from
             the pin), hold func +26.4 / +13.5 / +6.6 ps, shift hold +21.9 / +10.1 / +2.6 ps (an
             xo_data input at its budget); IR drop VDD 0.194% (1.36 mV), VSS 0.160%; clock-pin
             transition 42.6 ps at TT; line / branch coverage 99.8% / 99.3%; mutants 30 of 30,
             control logic 18 of 20; bench runs 58 s in all
   usw_top   synth_cells=49960 die_area_um2=1.911e+05 core_area_um2=1.8917e+05 cell_area_um2=9999.4
             wire_length_um=1.2014e+06 power_mw=338.319 period_ns=0.851 setup_slack_ns=0.030034
             hold_slack_ns=0.00842 timed_endpoints=80071
             setup func +30.0 / +117.7 / +112.6 ps, hold func +32.1 / +18.8 / +8.4 ps, shift setup
             +229.6 ps at SS, shift hold +18.7 / +17.9 / +8.4 ps; IR drop VDD 1.301% (9.10 mV), VSS
             1.256%; clock-pin transition 49.4 ps at TT (u_allocator.head_tag[63]), 0 of 13,805
             register clock pins over 60 ps; line / branch coverage 99.6% / 98.6%; mutants 28 of
             30, control logic 17 of 20; 310,786 cells over all levels; bench runs 61 s in all

The top's power on the workload reads 338.3 mW (319.6 mW of it in the
blocks that it places, partitions and memories), as release 1.2 read
339.0 mW; release 1.3's sign-off read
210.05 mW, and the cause of that difference was not looked into.

The project's own checks, in the same run (``make checks`` and ``make
checks-selftest``, both passing):

.. code-block:: text

   check-floorplan, check-layout   both levels pass
   equivalence                     both final netlists equivalent to the RTL (both levels)
   check-timing  usw_port   func setup +51.0 / +140.3 / +127.2 ps, hold +26.8 / +14.6 / +7.5 ps (SS / TT / FF)
                            shift setup +2004.6 ps at SS, hold +23.9 / +10.9 / +3.6 ps
                 usw_top    func setup +24.0 / +117.5 / +112.3 ps, hold +26.8 / +15.1 / +8.2 ps
                            shift setup +196.7 ps at SS, hold +18.8 / +15.1 / +7.3 ps
   check-clocks  usw_port   core_clk 27.3 ps, rx_clk 8.9 ps (insertion 178.7 ps), tx_clk 2.8 ps
                            (115.5 ps) at SS; scan_clk 44.1 / 26.4 / 23.1 ps in shift mode
                 usw_top    core_clk 394.3 - 447.1 ps, skew 52.8 ps at SS (48.5 at TT, 47.2 at FF),
                            78.7 ps across both levels; cfg_clk 406.5 ps, 7.4 ps; scan_clk 52.8 ps at
                            the top and 100.1 ps across both levels in shift mode
   check-slew    usw_port   73.7 ps at SS in both modes (every tree pin, limit 80 ps)
                 usw_top    75.2 ps at SS in both modes, at clkbuf_balance_15/Y
   check-cells   usw_port   SLVT 2.3% of cells, hold buffers 3.81% of cell area
                 usw_top    SLVT 3.2% of cells, hold buffers 5.31% of cell area (limit 7%): SRAM launch
                            2.57%, out of the partitions 1.27%, scan shift 1.11%
   check-util    usw_port   utilization 63.4%; usw_top channels 10.368 um in each row (10 to 12),
                            104.220 um across the centre band (at least 10)
   check-scan    usw_port   11 chains, longest 1,308 flops; usw_top 100 port pairs, longest 1,319;
                            shift simulation through all chains at both levels passes
   four-state    12 passed, 0 failed
   self-tests    every check fails as it must on its bad inputs (14 cases)

Hand-off and pictures
---------------------

``make handoff`` in the working folder, on the layouts of runs port_final 10
and top_route 44, wrote ``build/handoff`` in 308 s; ``doc/handoff_tables.rst``
was regenerated from it with ``make handoff-tables``, and the routed pictures
of both levels (``usw_top_route.png``, ``usw_port_route.png``) were redrawn
with ``make image-port image-top``. CI's command (``.ci/run``) passed in a
clean clone at commit 7400388 with an empty home folder: 25 passed, 0 failed.

Not run
-------

``signoff run --release`` was not run on release 1.4.

Runs
----

Each run is ``make final-port`` or ``make final-top`` with
``LAYOUT_THREADS=8`` in the working folder (runs top_route 38 and 40 with 6,
in a copy of the working folder with its own build), and its figures come
from the flow's logs, the project's own checks (``make check-cells-top
check-clocks-top check-slew-top check-timing-top``, ``make
check-clocks-port``) and, where the table says so, a probe: the worst
transition at the top's 13,805 register clock pins at TT in the functional
mode, read with the checks' netlists and parasitics (sign-off's clocks check
limits it to 60 ps).

Partition
~~~~~~~~~

Run port_final 10 counts the receive budget from rx_clk at the pin and
gives the receive registers no clock buffer of their own. The worst receive
input reads +127.2 ps at SS in the flow, setup +51.0 ps and hold +8.1 ps at
FF; the clock check reads scan_clk's skew in shift mode at 44.1 ps at SS
(68.7 ps on release 1.3), rx_clk's 8.9 ps and core_clk's 27.3 ps. The tree
step's code that gave the receive registers their buffers is kept outside
the build in ``flow/retired/late_registers.tcl``; it runs at commit
7a79353.

Top
~~~

==========  ==========================================================  ===========  ============================================
run         change                                                      hold cells   own checks that failed
==========  ==========================================================  ===========  ============================================
top 36      on port_final 10; ECO splits leaf nets over 66 ps at SS     7.87%        hold cells, cfg_clk insertion 450.7 ps,
                                                                                     clock slew 80.6 ps
top 37      36, partitions 25 ps after the top's mean and memories      7.17%        hold cells (the other checks' output was
            20 ps ahead of it in the functional balance                              not read)
top 38      37, memory clock leaves one tree level higher, 30 ps        not run      not run (ECO: 12,302 hold buffers)
            ahead
top 39      37, shift-mode lead 40 ps, divider's far loads behind a     7.45%        core_clk skew 63.1 ps, clock slew 82.0 ps
            buffer, copies keep the tree's wire rule
top 40      39, shift-mode lead 55 ps                                   5.31%        none (timing, clocks, slew, cells)
top 41      40, memories at the mean, ECO splits every net that         6.21%        core_clk skew 72.3 ps, clock slew 84.6 ps
            drives clock sinks over 66 ps
top 43      40, memories at the mean                                    5.57%        core_clk skew 65.9 ps
top 44      40, in the working folder at 8 threads (commit 6da13cc)     5.31%        none; final DEF the same as run 40's
==========  ==========================================================  ===========  ============================================

Run 42 (run 41 with up to two ECO rounds more while such nets remained)
was stopped at its start once run 41's checks had been read. Two runs of
run 39's tree step stopped on a script error (an instance destroyed while
the step walked the instance list) and were mended before run 39.

Causes found on the way:

* Run 36: 4,903 of 10,468 hold buffers sat on paths out of the partitions,
  most into the input buffers' write registers behind clock gates, which
  came up to 65 ps after the partitions' registers at FF; 3,277 sat at the
  memories' inputs, whose hold time is 50 ps, with the memories' clocks 34 ps
  after their data registers'. The paths into the partitions met hold by at
  least 50 ps at FF, and the paths out of them setup by at least 80 ps at
  SS, so the balance moved the partitions 25 ps later and the memories 20 ps
  earlier (run 37: 4,279 and 3,023).
* Run 36: cfg_clk's insertion of 450.7 ps: placement's repair hung a BUFx2
  on the cfg_clk divider's output for the scan path to scan_out 67 um away,
  and that buffer stood in cfg_clk's path (49.8 ps, and a 127.5 ps edge at
  the inverter to the mux, at SS). The tree step now takes that buffer off,
  puts the loads beyond 15 um behind a BUFx4 of their own and keeps the
  divider's output net from the repairs (run 40: 406.5 ps).
* Run 36: 80.6 ps at the input of a trunk copy's load: the tree step's copy
  of a level-2 buffer drove three buffers 104 um away on a wire without the
  tree's non-default rule, which the copy did not inherit. Copies now take
  the rule of the net that they split.
* Run 37: the ECO's first round put 3,556 hold buffers on shift-mode paths
  out of the partitions into the top's registers behind clock gates (-15.7 ps
  at FF before it), which came after the partitions' registers in shift mode
  although the tree step held the top's registers 20 ps ahead of the
  partitions' latest. Leads of 30 and 40 ps left the same four feed buffers;
  55 ps leaves two (top registers at 535.0 ps against the partitions' latest
  586.0 ps in the tree step's estimate), and the first round then put 1,552
  (run 40); scan_clk's skew across both levels reads 100.1 ps at SS (limit
  120).
* Run 38: memory clock leaves one level higher let the ECO's rounds put
  12,302 hold buffers, and the run was dropped.
* Runs 39 and 43: a memory clock pin that the balance delays takes a whole
  BUFx4 on its 25 fF pin, and such pins came last of the top's sinks (458.5
  ps against the registers' 392.6 to 443.3 ps in run 43); with the memories
  aimed 20 ps ahead, none takes a buffer, and in run 39 the ECO's later
  rounds moved the registers (core_clk skew 63.1 ps, the memories earliest).
* Run 41: splitting at 66 ps the nets that drive clock sinks and tree
  buffers too put two copies on the trunk above them, whose other leaf
  buffer then read 84.6 ps, and the ECO's second round added 33 balance
  buffers (skew 72.3 ps). Such nets keep the 75 ps threshold; leaf nets,
  whose loads are all clock sinks, are split over 66 ps in every round.

The top's register clock pins read at most 50.7 ps at TT on run 40's layout,
which is run 44's (the probe; release 1.3's sign-off read 61.15 ps on one
leaf).
