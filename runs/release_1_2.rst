Release 1.2
===========

Release 1.2 is commit f747956: the tree step's copies of long trunk drivers
and the partition's scan_clk feed repeaters of commit c7aa23f, and an ECO
that balances core_clk's tree on the routed wires (where the net that feeds
a branch spans at most 80 um), splits only clock leaves over 75 ps, and
mends slew in a third round (commits 982dc2a and f747956,
``top_closure.rst``, runs top_route 24 and 25). It was built once from a
clean checkout: the repository cloned into a folder of its own, with
``build/`` a link to an empty folder, then ``make signoff``, which ended
with status 0. ``make handoff``, ``make handoff-tables`` and the pictures
ran on the same build after it.

Verdicts
--------

.. code-block:: text

   usw_port   SIGNOFF PASS usw_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   usw_top    SIGNOFF PASS usw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels pass their whole sign-off in both modes at every corner, and
every one of the project's own checks passes at both levels, with their
self-tests (below). ``signoff run --release`` was not part of this run: it
was started at both levels on the same build at 12:45 (``--out`` folders of
its own) and stopped at 13:11, before any verdict, to leave the machine to a
CI trial. By then nothing had failed: at the partition lock, placement,
grid, size, structure, macros, design, crossings, lvs, parasitics,
electrical, corners, slack, equiv and rtl had passed, and at the top lock,
size, design, structure, equiv, crossings, bench (31 of 31) and rtl.

The rebuilt layouts are those of the runs that preceded the release: the
partition's final DEF is byte for byte that of run port_final 4 and release
1.1 (SHA-256 22ea97ad...), and the top's that of run top_route 25
(495dbb10...), whose ECO ran at six threads on release 1.1's filled
database; this build's top reached the same filled database from synthesis
at eight threads, and its ECO printed the same figures in every round.

Timeline
--------

``make signoff`` started at 08:58 and ended at 12:33 (3 h 35 min).

.. code-block:: text

   partition flow, synthesis to views           about 8 min (stages whose inputs are unchanged are
                                                taken from the stage records)
   top flow, synthesis to final stage           about 98 min: tree 109 s, global route 198 s,
                                                detailed route 2,037 s, ECO 2,822 s (three rounds),
                                                final 386 s
   partition sign-off                           about 40 min, from 09:06, beside the top's layout
   top sign-off                                 about 103 min, from 10:41 to 12:24, alone on the machine
   own checks and their self-tests              12:24 to 12:33

Beside the run, until 10:22: the ECO and final stages of run top_route 25
(six threads, from 08:58) and its own clock, clock slew and timing checks.
Nothing ran beside the top's sign-off.

Each check's cumulative time, as the command prints it:

.. code-block:: text

   usw_port
   PASS  lock 0 s, placement 51 s (4 of 4), grid 68 s (7 of 7), size 69 s, structure 78 s,
         macros 82 s (7 of 7), design 140 s (14 of 14), crossings 224 s, electrical 329 s (13 of 13),
         parasitics 330 s, corners 331 s, slack 333 s (36 of 36), lvs 356 s (7 of 7),
         equiv 551 s (6 of 6), rtl 1035 s, coverage 1138 s, routing 1207 s (6 of 6), drc 1362 s (3 of 3),
         exceptions 1371 s, clocks 1372 s (16 of 16), bench 1376 s (17 of 17), sdc 1376 s (23 of 23),
         constrained 1420 s (19 of 19), gatesim 2192 s (22 of 22), mutants 2353 s, power 2455 s (6 of 6),
         ir 2559 s (2 of 2), goals 0 s
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels (no hardened block
         below it), faults, record (16 figures written to runs/signoff.csv)

   usw_top
   PASS  lock 0 s, size 63 s, structure 67 s (7 of 7), design 82 s (14 of 14), equiv 126 s (6 of 6),
         placement 317 s (4 of 4), crossings 391 s, rtl 585 s, bench 947 s (31 of 31), coverage 1029 s,
         gatesim 1186 s (22 of 22), grid 1557 s (7 of 7), mutants 1603 s, lvs 2147 s (7 of 7),
         electrical 2575 s (13 of 13), parasitics 2582 s, corners 2588 s, slack 2588 s (36 of 36),
         power 2751 s (20 of 20), drc 4529 s (3 of 3), macros 4909 s (11 of 11), clocks 5266 s (13 of 13),
         exceptions 5266 s, sdc 5275 s (37 of 37), ir 5309 s (2 of 2), constrained 5320 s (19 of 19),
         routing 6163 s (6 of 6), levels 0 s, goals 0 s (2 of 2)
   N/A   frozen, antenna, rebuilt, faults, record (17 figures written to runs/signoff.csv)

Figures
-------

Sign-off's figures, as ``--record`` wrote them to ``runs/signoff.csv``:

.. code-block:: text

   usw_port  synth_cells=32574 die_area_um2=11636 cell_area_um2=6963.63 wire_length_um=200215
             power_mw=16.0876 setup_slack_ns=0.085315 hold_slack_ns=0.007492
             (IR drop 0.173% of the supply, 1.211 mV, in the report)
   usw_top   synth_cells=49960 die_area_um2=1.91103e+05 core_area_um2=1.89167e+05 cell_area_um2=10196
             wire_length_um=1.28935e+06 power_mw=338.976 period_ns=0.851
             setup_slack_ns=0.032025 hold_slack_ns=0.00401 timed_endpoints=80071
             (in the report: setup func +32.0 / +177.7 / +217.9 ps, hold func +29.3 / +17.4 / +4.0 ps,
             shift setup +70.2 ps and hold +28.3 / +14.9 / +6.1 ps at SS / TT / FF; signal slew: no
             pin over 320 ps; clock-pin transition 48.1 ps at TT against 60; IR drop VDD 1.297%,
             9.08 mV, VSS 1.256%)

The project's own checks (``make checks``) on the release build:

.. code-block:: text

   check-floorplan, check-layout   both levels pass
   equivalence                     both final netlists equivalent to the RTL (both levels)
   check-timing  usw_port   func setup +81.2 / +177.2 / +209.4 ps, hold +25.8 / +14.2 / +8.0 ps (SS / TT / FF)
                            shift setup +1984.8 ps at SS, hold +25.8 / +14.2 / +6.4 ps
                 usw_top    func setup +25.8 / +136.8 / +182.0 ps, hold +25.8 / +14.2 / +8.0 ps
                            shift setup +68.0 ps at SS, hold +25.8 / +14.2 / +7.1 ps
   check-clocks  usw_port   core_clk 19.3 ps, rx_clk 13.8 ps (insertion 202.5 ps), tx_clk 2.2 ps
                            (112.7 ps), scan_clk 25.8 ps in shift mode, at SS
                 usw_top    core_clk 407.7 - 459.6 ps, skew 51.9 ps at SS (43.5 at TT, 44.1 at FF),
                            51.9 ps across both levels; cfg_clk 431.4 ps, 7.9 ps; scan_clk 51.9 ps at the
                            top and 69.6 ps across both levels in shift mode; the cfg_clk divider
                            register named as a clock-generation point and left out
   check-slew    usw_port   61.2 ps at SS in both modes (every tree pin, limit 80 ps)
                 usw_top    77.0 / 72.4 / 71.8 ps at SS / TT / FF (func), 76.9 ps in shift mode at SS,
                            at clkbuf_2_0_0__018655__copy_2/A on the root net of core_clk's tree
   check-cells   usw_port   SLVT 2.2% of cells, hold buffers 3.71% of cell area
                 usw_top    SLVT 3.5% of cells, hold buffers 6.63% of cell area (limit 7%): SRAM launch
                            2.66%, out of the partitions 2.34%, scan shift 1.13%
   check-util    usw_top    channels 10.368 um across and 104.220 um along (at least 10)
   check-scan    usw_port   11 chains, longest 1,306 flops; usw_top 100 port pairs, longest 1,319;
                            shift simulation through all chains at both levels passes
   self-tests    every check fails as it must on its bad inputs (``make checks-selftest``)

Against release 1.0 the top's hold buffers rose from 5.84% to 6.63% of cell
area (release 1.1: 6.29%); the ECO's three rounds inserted 2,696, 710 and
111 of them (run top_route 25). The top's setup at
SS reads +25.8 ps in the own flat timing and +32.0 ps at sign-off, against
+33.0 and +34.3 ps on release 1.0.

Hand-off and pictures
---------------------

``make handoff`` on the same build, after ``make signoff``, wrote
``build/handoff`` in 323 s; ``doc/handoff_tables.rst`` was regenerated from
it with ``make handoff-tables``, and the routed pictures of both levels
(``usw_top_route.png``, ``usw_port_route.png``) were redrawn with
``make image-top image-port``.
