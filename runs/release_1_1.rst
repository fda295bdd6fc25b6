Release 1.1
===========

Release 1.1 was commit 558434b (the tree step's copies of long trunk
drivers and the partition's scan_clk feed repeaters of commit c7aa23f, with
the ECO's split of slow clock leaves), built once from a clean checkout: the
repository cloned into a folder of its own, with ``build/`` a link to an
empty folder, then ``make signoff``. Its top failed sign-off, so it does not
replace release 1.0: the flow went back to release 1.0's scripts at commit
21b885b, and release 1.0 stays the project's release. ``make handoff`` was
not run for it.

Verdicts
--------

.. code-block:: text

   usw_port   SIGNOFF PASS usw_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   usw_top    SIGNOFF FAIL usw_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition passes its whole sign-off in both modes at every corner. The
top fails it: its electrical check reads signal slew over the 320 ps limit
at four pins in both modes,

.. code-block:: text

   slew/func/SS, slew/shift/SS   4 pins over; _081600_/C1 393.8 ps, max_length11715/Y 380.3 ps,
                                 _081677_/B2 and /B3 363.7 ps (limit 320 ps)
   slew/func/TT, slew/shift/TT   2 pins over; _081677_/B2 and /B3 341.6 ps
   slew/func/FF, slew/shift/FF   2 pins over; _081677_/B2 and /B3 331.3 ps

The ECO's second round had left 5 pins over its own 280 ps target on these
routes (runs top_route 23 and this build alike), where release 1.0's left 6
and none reached 320 ps at sign-off. Every other check of the top passed,
slack (36 of 36), clocks (13 of 13), drc, lvs, ir, routing and levels among
them.
Of the project's own checks, the clock slew check passes at both levels and
the clock check fails at the top on skew (below).

The rebuilt layouts are those of the runs that preceded the release: the
partition's final DEF is byte for byte that of run port_final 4 (SHA-256
22ea97ad...), and the top's that of run top_route 23 (aeffe64b...), so their
own-check figures agree to the last digit with those runs'. The
partition's layout differs from release 1.0's only in its scan_clk feed.

Timeline
--------

``make signoff`` started at 03:10; the top's sign-off ended at 06:33 and the
project's own checks at 06:43. Their self-tests, which ``make signoff`` runs
last, had not ended when this record was written.

.. code-block:: text

   partition flow, synthesis to final stage     about 4 min (final stage 80 s)
   top flow, synthesis to final stage           about 87 min: tree 107 s, global route 243 s,
                                                detailed route 2,257 s, ECO 1,646 s, final 344 s
   partition sign-off                           2,861 s, beside the top's layout
   top sign-off                                 6,963 s, from 04:38, alone once the partition's had ended
   own checks                                   about 10 min; self-tests not ended when recorded

Beside the run (the top's detailed route and ECO were slower than in run 23
for it): until 03:50 the ECO and final stages of run top_route 23, then that
run's own checks and pictures (03:50 to 04:05) and a clock check of run
top_route 21 (04:05). Nothing ran beside the top's sign-off.

Each check's cumulative time, as the command prints it:

.. code-block:: text

   usw_port
   PASS  lock 0 s, placement 46 s (4 of 4), grid 58 s (7 of 7), size 60 s, structure 65 s,
         macros 75 s (7 of 7), design 154 s (14 of 14), crossings 207 s, parasitics 308 s,
         electrical 309 s (13 of 13), corners 309 s, slack 312 s (36 of 36), lvs 336 s (7 of 7),
         equiv 462 s (6 of 6), coverage 789 s, routing 916 s (6 of 6), bench 1038 s (17 of 17),
         rtl 1040 s, drc 1132 s (3 of 3), exceptions 1802 s, clocks 1804 s (16 of 16),
         sdc 1809 s (23 of 23), constrained 1864 s (19 of 19), gatesim 2398 s (22 of 22),
         mutants 2572 s, power 2766 s (6 of 6), ir 2861 s (2 of 2), goals 0 s
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels (no hardened block
         below it), faults, record (16 figures written to runs/signoff.csv)

   usw_top
   PASS  lock 0 s, size 94 s, structure 100 s, design 111 s (14 of 14), equiv 187 s (6 of 6),
         placement 297 s (4 of 4), crossings 470 s, bench 1044 s (31 of 31), rtl 1090 s,
         coverage 1131 s, gatesim 1235 s (22 of 22), lvs 2143 s (7 of 7), mutants 2209 s,
         power 2405 s (20 of 20), grid 2580 s (7 of 7), parasitics 3046 s, macros 3047 s (11 of 11),
         corners 3051 s, slack 3052 s (36 of 36), ir 3293 s, drc 4781 s (3 of 3),
         exceptions 5899 s, clocks 5900 s (13 of 13), sdc 5912 s (37 of 37), constrained 5977 s,
         routing 6963 s (6 of 6), levels 0 s, goals 0 s (2 of 2)
   FAIL  electrical 3047 s (7 of 13)
   N/A   frozen, antenna, rebuilt, faults, record (17 figures written to runs/signoff.csv of the
         release's clone; the committed runs/signoff.csv keeps release 1.0's, the standing release)

Figures
-------

Sign-off's figures, as ``--record`` wrote them to ``runs/signoff.csv``:

.. code-block:: text

   usw_port  synth_cells=32574 die_area_um2=11636 cell_area_um2=6963.63 wire_length_um=200215
             power_mw=16.0876 setup_slack_ns=0.085315 hold_slack_ns=0.007492
             (IR drop 0.173% of the supply, 1.211 mV, in the report)
   usw_top   synth_cells=49960 die_area_um2=1.91103e+05 core_area_um2=1.89167e+05 cell_area_um2=10158.2
             wire_length_um=1.28923e+06 power_mw=338.961 period_ns=0.851
             setup_slack_ns=0.030898 hold_slack_ns=0.00682 timed_endpoints=80071
             (in the report: setup func +30.9 / +171.6 / +213.2 ps, hold func +29.3 / +17.4 / +6.8 ps,
             shift setup +69.4 ps and hold +24.5 / +17.4 / +8.8 ps at SS / TT / FF; IR drop 1.296%,
             9.07 mV)

The project's own checks (``make checks``) on the release build; every
judged line of their logs equals that of run top_route 23's build, whose final
DEFs are the same bytes:

.. code-block:: text

   check-floorplan, check-layout   both levels pass
   equivalence                     both final netlists equivalent to the RTL (both levels)
   check-timing  usw_port   func setup +81.2 / +177.2 / +209.4 ps, hold +25.8 / +14.2 / +8.0 ps (SS / TT / FF)
                            shift setup +1984.8 ps at SS, hold +25.8 / +14.2 / +6.4 ps
                 usw_top    func setup +19.1 / +129.2 / +169.2 ps, hold +25.8 / +14.2 / +8.0 ps
                            shift setup +67.2 / +236.1 / +342.4 ps, hold +25.8 / +14.2 / +7.1 ps
   check-util    usw_port   63.2% of the core less macros at placement (64%)
   check-clocks  usw_port   skew core_clk 19.3, rx_clk 13.8, tx_clk 2.2 ps; scan_clk 25.8 ps (shift) at SS
                 usw_top    FAIL at SS: core_clk skew 70.1 ps among the top's sinks (60), 70.1 ps both
                            levels (120), insertion 465.0 ps (650); TT 52.5 ps, FF 44.4 ps
                            cfg_clk insertion 431.4 ps (450), skew 7.9 ps
                            FAIL at SS in shift mode: scan_clk skew 70.1 ps top, 75.8 ps both levels
   check-cells   usw_port   SLVT 2.2%, hold buffers 3.71%; usw_top SLVT 3.6%, hold buffers 6.29% of cell area (7%)
   check-scan    usw_port   11 chains, shift simulation 11 passed; usw_top 100 passed
   check-xprop   12 passed
   check-slew    usw_port   pass: 61.2 / 48.9 / 47.1 ps (SS / TT / FF), shift mode, limit 80 ps
                 usw_top    pass: 76.8 / 72.2 / 71.7 ps (SS / TT / FF) at clkbuf_2_0_0__018655__copy_2/A,
                            both modes; cfg_clk 60.9 ps at SS
   checks: failed: check-clocks-top
