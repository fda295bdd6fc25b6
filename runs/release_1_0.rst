Release 1.0
===========

Release 1.0 is commit 5d0eb39, built once from a clean checkout: the
repository cloned into a folder of its own, with ``build/`` a link to an
empty folder, then ``make signoff`` and ``make handoff``. Both ran alone on
the machine, apart from the layout runs named under "Beside the run".

Verdicts
--------

.. code-block:: text

   usw_port   SIGNOFF PASS usw_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   usw_top    SIGNOFF PASS usw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels pass their whole sign-off in both modes at every corner. The
project's own checks pass except the clock slew check at both levels, which
stands in ``signoff/pending`` (below). ``make signoff`` therefore exited
with status 2, and ``make handoff`` ran after it.

The rebuilt layouts are those of the runs that preceded the release: the
partition's final DEF is byte for byte that of run port_final 3 (SHA-256
46c8b511...), the top's that of run top_route 17 (d78766a1...), so their
figures agree to the last digit. The streams differ in their bytes, as each
write stamps its own date; the top's sign-off read the partition stream that
the partition's own sign-off in this run had judged, and its levels check
passed.

Timeline
--------

``make signoff`` took 2 h 43 min 39 s (wall clock), from 17:54 to 20:38.

.. code-block:: text

   partition flow, synthesis to final stage     about 4 min (final stage 90 s)
   partition views, SS / TT / FF                32 / 43 / 50 s, each in a session of its own
   top flow, synthesis to final stage           about 40 min: tree 96 s, global route 274 s,
                                                detailed route 989 s, ECO 577 s, final 347 s
   partition sign-off                           2,368 s, beside the top's layout
   top sign-off                                 6,448 s, alone once the partition's had ended
   own checks                                   about 6 min

Each check's cumulative time, as the command prints it:

.. code-block:: text

   usw_port
   PASS  lock 0 s, placement 43 s (4 of 4), grid 56 s (7 of 7), size 57 s, structure 62 s,
         macros 73 s (7 of 7), design 156 s (14 of 14), crossings 187 s, equiv 284 s (6 of 6),
         parasitics 287 s, electrical 288 s (13 of 13), corners 291 s, slack 295 s (36 of 36),
         lvs 318 s (7 of 7), rtl 619 s, bench 757 s (17 of 17), routing 991 s (6 of 6),
         coverage 1098 s, drc 1237 s (3 of 3), exceptions 1386 s, clocks 1387 s (16 of 16),
         sdc 1391 s (23 of 23), constrained 1434 s (19 of 19), gatesim 2075 s (22 of 22),
         mutants 2266 s, power 2272 s (6 of 6), ir 2368 s (2 of 2), goals 0 s
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules), levels (no hardened block
         below it), faults, record (16 figures written to runs/signoff.csv)

   usw_top
   PASS  lock 0 s, size 68 s, structure 73 s, design 91 s (14 of 14), equiv 159 s (6 of 6),
         crossings 381 s, rtl 634 s, bench 812 s (31 of 31), coverage 1196 s, gatesim 1262 s,
         grid 1528 s (7 of 7), placement 1536 s (4 of 4), lvs 2172 s (7 of 7), mutants 2226 s,
         parasitics 2404 s, electrical 2405 s (13 of 13), corners 2412 s, slack 2413 s (36 of 36),
         power 2579 s (20 of 20), drc 4472 s (3 of 3), macros 5376 s (11 of 11), ir 5578 s,
         exceptions 5585 s, clocks 5585 s (13 of 13), sdc 5595 s (37 of 37),
         constrained 5630 s (19 of 19), routing 6448 s (6 of 6), levels 0 s, goals 0 s (2 of 2)
   N/A   frozen, rebuilt, antenna, faults, record (17 figures written to runs/signoff.csv)

Figures
-------

Sign-off's figures, as ``--record`` wrote them to ``runs/signoff.csv``:

.. code-block:: text

   usw_port  synth_cells=32574 die_area_um2=11636 core_area_um2=11173 cell_area_um2=6969.2
             wire_length_um=2.0088e+05 power_mw=16.094 period_ns=0.851
             setup_slack_ns=0.084288 hold_slack_ns=0.004276 timed_endpoints=62101
             bench_frame_cycles=36 bench_commit_cycles=9 bench_line_share_pct=89.1
   usw_top   synth_cells=49960 die_area_um2=1.911e+05 core_area_um2=1.8917e+05 cell_area_um2=10099
             wire_length_um=1.2815e+06 power_mw=338.73 period_ns=0.851
             setup_slack_ns=0.034349 hold_slack_ns=0.008452 timed_endpoints=80071

Every top figure equals run 17's but the power: 338.73 mW against 209.97 mW.
The per-instance table of the top's own cells is the same in both runs
(173.97 mW), and the difference, 128.75 mW, is eight times the partition's
16.094 mW, so this total counts the partitions by their own sign-off, which
run 17's did not have for the stream it read. The power check passed (20 of
20) in both.

The project's own checks (``make checks``), on the same build:

.. code-block:: text

   check-floorplan, check-layout   both levels pass
   equivalence                     both final netlists equal to the RTL (both levels)
   check-timing  usw_port   func setup +80.0 / +177.2 / +210.1 ps, hold +25.1 / +13.8 / +7.7 ps (SS / TT / FF)
                            shift setup +1984.2 ps at SS, hold +25.1 / +12.2 / +4.6 ps
                 usw_top    func setup +33.0 / +150.2 / +189.4 ps, hold +24.5 / +13.8 / +8.0 ps
                            shift setup +146.4 / +300.4 / +393.3 ps, hold +24.5 / +13.8 / +6.7 ps
   check-util    usw_port   63.2% of the core less macros at placement (64%)
   check-clocks  usw_top    core_clk insertion 456.4 ps (650), skew 47.4 ps top, 54.7 ps both levels
                            cfg_clk insertion 415.8 ps (450), skew 9.9 ps
                            scan_clk skew 47.4 ps top, 65.5 ps both levels (shift, SS)
   check-cells   usw_port   SLVT 2.1%; usw_top SLVT 3.4%, hold buffers 5.84% of cell area (7%)
   check-scan    usw_port   11 chains, shift simulation 11 passed; usw_top 100 passed
   check-xprop   passes
   check-slew    usw_port   FAIL in shift mode: 142.9 / 124.0 / 115.5 ps at u_rx_clock.u_mux/A1 (SS / TT / FF)
                 usw_top    FAIL at SS: core_clk 82.4 ps at clkbuf_leaf_3_core_clk/A,
                            scan_clk 86.6 ps at clkbuf_leaf_2_scan_clk/A (shift); TT and FF pass
   checks: failed: check-slew-port check-slew-top

``make signoff`` ran ``make checks checks-selftest`` as one make call, so
when ``checks`` failed, make stopped before the self-tests. They were run
after with ``make checks-selftest`` on the same build (below). The target
now runs them in a call of their own.

Self-tests of the project's checks
----------------------------------

``make checks-selftest`` on the release build (1 min 19 s): each check, fed
a bad input, fails with its own message, 13 of 13.

.. code-block:: text

   timing          check_timing: FAIL func setup slack 33.0 ps at SS, below 1000.0 ps
   util            check_util: FAIL utilization 63.2% over 50%
   channels        check_util: FAIL channel between u_port1 and u_port0 is 10.368 um, narrower than 20.0 um
   clocks          check_clocks: FAIL core_clk skew 20.2 ps over 6 ps
   cells           check_cells: FAIL SLVT share 2.1% over 1%
   hold-area       check_cells: FAIL hold buffers take 3.79% of the standard-cell area, the budget is under 0%
   slew            check_slew: FAIL 11752 clock pins of core_clk over 1 ps
   chain-order     check_scan: FAIL chain 0 netlist order differs from the record
   chain-length    check_scan: FAIL chain 1 1306 flops, over 1000
   scan-shift      scan_tb: 1 chains do not shift their pattern through
   xprop           xcheck_tb: 6 outputs of usw_top are unknown after reset
   placement-site  check_layout: FAIL cells off their sites or rows (check_placement): 1 Site_alignment_failures
   placement-notch check_layout: FAIL 1 standard cells lie in the notch

Hand-off
--------

``make handoff`` on the same build wrote ``build/handoff`` in 378 s and
exited 0: GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlists with and
without physical cells and the SDC of each mode, for both levels, the pin
orders, and the hold and clock-tree reports of each level, mode and corner.
Its list of views, written at commit 5d0eb39 with one file changed in the
working tree (``runs/signoff.csv``, which ``--record`` had just written), is
``doc/handoff_tables.rst``, regenerated from this folder with
``make handoff-tables``.

Beside the run
--------------

The partition's sign-off ran beside the top's layout, as ``make signoff``
now schedules it. While the top's sign-off ran its first 11 minutes, a
layout trial of the next change (run top_route 18) was routing beside it;
it was then stopped, and nothing else ran beside the top's sign-off. That
trial's ECO was started again at 20:32, and ran beside the last six minutes
of the own checks and beside ``make handoff``. The self-tests, the layout
picture and ``make handoff-tables`` ran on the release build after
``make handoff``, beside layout runs 19 and 20.

Open at release 1.0
-------------------

The design is not signed off as a whole: both sign-offs pass, but the clock
slew check, which reads every pin of the clock trees at every corner and
mode against the 80 ps limit on clock paths, fails at both levels (rows
``usw_port.check_slew.clock_path`` and ``usw_top.check_slew.clock_path`` in
``signoff/pending``). Since not every item passes, ``signoff run --release``
was not run.
