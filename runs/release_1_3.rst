Release 1.3
===========

Release 1.3 holds the link layer's mends (commits 1df1151 and 5cb302f), the
testbench runs that catch them (b9c54e9, bb60ae2), the receive paths timed at
both ends of the PHY clock's duty cycle with the partition's receive
registers clocked later to meet them (2d390e8, 25ffd97), the channel check's
ceiling (e09eb90), and the top's flow changes that followed (906a159,
2d38ee0, 7a79353; ``duty_cycle.rst``). Its layouts are those of runs
port_final 9 (final DEF SHA-256 c1f1db51...) and top_route 34 (58799b97...).

How it was built and signed off
-------------------------------

The layouts were built with ``make final-port`` and ``make final-top`` in
clones of the repository at commits 2d38ee0 and 7a79353 (the latter differs
only in one ECO setting and comments), and again in the working folder from
commit 7a79353 with ``make final-top LAYOUT_THREADS=4``, which gave both final
DEFs byte for byte. Sign-off ran with ``signoff run signoff/NAME.toml
--record`` in clean clones of the repository (partition at commit f7a6c84,
top at 7a79353; the partition's layout is the same at both) with ``build/``
holding the final DEF, GDS, synthesized netlist and views copied from those
builds, the partition from 02:44 and the top from 03:26, side by side. No single
``make signoff`` run from a clean checkout was made for this release.

Verdicts
--------

.. code-block:: text

   usw_port   SIGNOFF PASS usw_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              (16 figures written to runs/signoff.csv)
   usw_top    SIGNOFF FAIL usw_top (not signed off): 27 passed; failed: clocks, levels; not applicable:
              frozen, antenna, rebuilt, faults, record (17 figures written to runs/signoff.csv)
   usw_top    clocks   fail slew/func/TT: 61.15 ps (at most 60), u_allocator.reserved_input[73]$_DFFE_PP_/CLK;
                       24 of 13805 pins over; the same in shift mode
   usw_top    levels   fail usw_port: no run of its own has judged this GDS

   usw_port   PASS lock 0 s, placement 19 s, size 24 s, grid 26 s, structure 27 s, design 36 s (14 of 14),
              lvs 96 s, equiv 117 s, crossings 538 s, macros 1413 s, parasitics, electrical (13 of 13),
              corners, slack 1473 s (36 of 36), exceptions 2151 s, clocks 2152 s (16 of 16), sdc (23 of 23),
              constrained, power 2185 s, routing 2930 s, ir 3004 s, coverage 3027 s, rtl 3098 s,
              bench 3178 s (18 of 18), drc 3761 s, gatesim 4556 s (24 of 24), mutants 5391 s, goals
   usw_top    PASS lock, size 41 s, structure, design 47 s, equiv 451 s, bench 483 s (32 of 32),
              placement 495 s, crossings 516 s, rtl 772 s, grid 863 s, coverage 872 s, lvs 1687 s,
              macros 1871 s, gatesim 1993 s, parasitics, electrical 2190 s (13 of 13), corners,
              slack 2192 s (36 of 36), power 2340 s (20 of 20), ir 3945 s, exceptions 4020 s,
              sdc 4028 s (37 of 37), constrained 4047 s, mutants 4191 s, routing 4578 s, drc 5113 s,
              goals (2 of 2)

Figures
-------

Sign-off's figures, as ``--record`` wrote them (copied into ``runs/signoff.csv``):

.. code-block:: text

   usw_port  synth_cells=32623 die_area_um2=11636 cell_area_um2=7011.51 power_mw=16.2264
             setup_slack_ns=0.012477 hold_slack_ns=0.006011
             (in the report: setup func +12.5 / +24.2 / +31.9 ps, hold +24.1 / +14.2 / +8.0 ps, shift
             hold +6.0 ps at FF; the worst setup is a receive input at a 40% duty cycle; IR drop
             0.176%, 1.234 mV; clock-pin transition 43.6 ps)
   usw_top   synth_cells=49960 die_area_um2=1.911e+05 core_area_um2=1.8917e+05 cell_area_um2=10233
             wire_length_um=1.2148e+06 power_mw=210.05 period_ns=0.851 setup_slack_ns=0.060061
             hold_slack_ns=0.008445 timed_endpoints=80071
             (in the report: setup func +60.1 / +137.9 / +127.8 ps, hold func +29.1 / +17.4 / +8.4 ps,
             shift setup +211.5 ps and hold +16.3 / +15.7 / +8.4 ps at SS / TT / FF; IR drop VDD
             1.295%, 9.06 mV, VSS 1.234%; clock-pin transition 61.15 ps at TT, over 60)

The top's power on the workload reads 210.0 mW against release 1.2's
339.0 mW; the cause was not looked into.

The levels check needs the partition's own sign-off under the top's
``build/signoff`` on the same stream. The partition's run was made in
another clone with its own copy of the partition's stream, and the GDS
merge writes a stream that differs from build to build (three builds of the
same final DEF gave three SHA-256 sums), so the check did not find it. With
the partition's report copied to the top clone's ``build/signoff/usw_port``
and its stream in place of the clone's own copy, ``signoff run
signoff/usw_top.toml --only levels`` passes (1 of 1, 39 s, SIGNOFF PARTIAL,
as any run of some checks).

The project's own checks (``make checks``, in the clone of run top_route 34
at commit 7a79353, which holds the same layouts):

.. code-block:: text

   check-floorplan, check-layout   both levels pass (working folder, commit 7a79353)
   equivalence                     both final netlists equivalent to the RTL (both levels)
   check-timing  usw_port   func setup +14.4 / +25.1 / +32.9 ps, hold +24.2 / +14.8 / +8.4 ps (SS / TT / FF)
                            shift setup +2017.7 ps at SS, hold +24.2 / +14.8 / +6.9 ps
                 usw_top    func setup +51.3 / +137.3 / +127.6 ps, hold +24.2 / +14.8 / +8.4 ps
                            shift setup +213.5 ps at SS, hold +15.4 / +13.4 / +8.2 ps
   check-clocks  usw_port   core_clk 26.2 ps, rx_clk 29.9 ps (insertion 201.0 ps), tx_clk 2.5 ps
                            (116.1 ps) at SS; scan_clk 68.7 ps in shift mode at SS: FAIL (limit 60),
                            within 60 ps at TT and FF
                 usw_top    core_clk 397.7 - 446.8 ps, skew 49.1 ps at SS (40.5 at TT, 37.0 at FF),
                            50.3 ps across both levels; cfg_clk 376.5 ps, 9.1 ps; scan_clk 49.1 ps at
                            the top and 106.4 ps across both levels in shift mode
   check-slew    usw_port   77.3 ps at SS in both modes (every tree pin, limit 80 ps)
                 usw_top    79.3 ps at SS (func and shift), at clkbuf_leaf_76__018655_/A
   check-cells   usw_port   SLVT 7.5% of cells, hold buffers 3.79% of cell area
                 usw_top    SLVT 3.4% of cells, hold buffers 7.46% of cell area: FAIL (limit 7%);
                            out of the partitions 3.31%, SRAM launch 2.73%, scan shift 1.02%
   check-util    usw_port   utilization 63.4%; usw_top channels 10.368 um in each row (10 to 12),
                            104.220 um across the centre band (at least 10)
   check-scan    usw_port   11 chains, longest 1,308 flops; usw_top 100 port pairs, longest 1,319;
                            shift simulation through all chains at both levels passes
   four-state    12 passed, 0 failed
   self-tests    every check fails as it must on its bad inputs (``make checks-selftest``, 14
                 cases, the channel ceiling's included)

The two misses stand in ``signoff/pending``.

Hand-off and pictures
---------------------

``make handoff`` in the working folder, on the layouts of commit 7a79353,
wrote ``build/handoff`` in 270 s; ``doc/handoff_tables.rst`` was regenerated
from it with ``make handoff-tables``, and the routed pictures of both levels
(``usw_top_route.png``, ``usw_port_route.png``) were redrawn with
``make image-port image-top``.

Not run
-------

``signoff run --release`` was not run on release 1.3, nor one ``make
signoff`` from a clean checkout.
