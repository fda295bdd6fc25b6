Partition: views of both modes and scan_clk aligned
===================================================

The partition was laid out again three times on the frozen RTL, each with
``make final-port abstract-port LAYOUT_THREADS=8``, for the top's shift
mode and for the skew of scan_clk. Run port_final 3, at commit 56b61ee,
passed its whole sign-off with ``--record``.

Outline
-------

The floorplan now takes the core size from the settings
(``floorplan(core_size)``), 98.064 x 113.940 um, the outline at RTL freeze,
with the die at 100.224 x 116.100 um (11,636 um2 against the goal of
11,640 um2). The size that the netlist's area would give is printed beside
it and is the same.

Views of both modes
-------------------

Each corner's view was written from the functional constraints read as a
view. Their case analysis on ``test_mode`` stopped ``scan_clk`` at the clock
muxes, so the view held no arc of ``scan_clk`` and the top's shift mode
reached no partition register (two early rows of the top). The view is now
written from ``constraints/usw_port.view.sdc``, which leaves ``test_mode``
free and defines ``scan_clk`` beside the functional clocks in a physically
exclusive group. Each corner is still written in a session of its own.

==========================  ======================  ======================
arcs of the SS view         functional view         both modes
==========================  ======================  ======================
related to core_clk         1,068                   1,071
related to rx_clk           306                     309
related to tx_clk           300                     303
related to scan_clk         0                       1,665
==========================  ======================  ======================

With these views the top's early check has no open row
(``runs/top_closure.rst``).

scan_clk in test mode
---------------------

The project's clock check now judges scan_clk in shift mode. On
port_final it read 94.9 ps of skew at SS against 60 ps: each functional
tree is balanced from its own pin, and in test mode every clock mux passes
scan_clk, so the transmit tree's registers (about 110 ps behind the mux)
came well ahead of the receive tree's (about 200 ps).

Run port_final 2 aligned the trees at the tree stage: with ``test_mode`` at
1, buffers go in front of the earlier trees' mux inputs until each tree's
registers come within half a buffer of the latest tree's
(``cts(align)``). Four buffers went in front of the transmit mux, and the
estimate after the tree read the three trees within 6 ps. The routed
layout read 131.9 ps, worse than before: the nets from the scan_clk pin to
the muxes carry no clock in the functional constraints, so the repairs
after the tree saw them as data and buffered them again, and the core
tree's registers came 130 ps ahead of the receive tree's.

Run port_final 3 holds every net and buffer from the scan_clk pin to the
muxes as built (dont_touch). Its routed skew is 20.6 ps.

==============================  ============  ==============  ==============
scan_clk in shift mode          port_final    port_final 2    port_final 3
==============================  ============  ==============  ==============
skew at SS / TT / FF (ps)       94.9 / 70.0   131.9 / 87.7    20.6 / 20.2
                                / 56.4        / not read      / 21.1
insertion at SS, from the pin   308.2 ps      382.9 ps        270.9 ps
==============================  ============  ==============  ==============

Own checks on port_final 3
--------------------------

.. code-block:: text

   utilization of the core less macros             63.2%        64%
   func   SS  setup   80.0  hold 25.1     shift  SS  setup 1984.2  hold 25.1
   func   TT  setup  177.2  hold 13.8     shift  TT  setup 2049.9  hold 12.2
   func   FF  setup  210.1  hold  7.7     shift  FF  setup 2087.9  hold  4.6
   core_clk   10446  partition pin   211.5   231.7      -    20.2   60   (SS)
   rx_clk      1465  partition pin   188.3   201.8  380.0    13.5   60
   tx_clk       169  partition pin   109.9   112.1  380.0     2.2   60
   scan_clk   12080  partition pin   250.2   270.9      -    20.6   60   (shift, SS)
   SLVT share by count                        2.1%        32.0%
   hold-buffer share of area                 3.79%         7.0%
   worst clock-pin transition 61.2 ps at SS (core_clk), limit 80
   11 scan port pairs, longest chain 1306 flops, limit 1400; shift simulation passes

Sign-off
--------

``signoff run signoff/usw_port.toml --record`` from a clone of 56b61ee, with
the build of port_final 3, took 4,352 s while layout runs of the top shared
the machine:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  lvs          7 of 7 items passed, 548 s
   PASS  electrical   13 of 13 items passed, 556 s
   PASS  slack        36 of 36 items passed, 566 s
   PASS  bench        17 of 17 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 2036 s
   PASS  clocks       16 of 16 items passed, 2361 s
   PASS  constrained  19 of 19 items passed, 2541 s
   PASS  routing      6 of 6 items passed, 3272 s
   PASS  gatesim      22 of 22 items passed, 3781 s
   PASS  mutants      2 of 2 items passed, 3919 s
   PASS  power        6 of 6 items passed, 4239 s
   PASS  ir           2 of 2 items passed, 4352 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=11636 core_area_um2=11173 cell_area_um2=6969.2 power_mw=16.094
            setup_slack_ns=0.084288 hold_slack_ns=0.004276
   SIGNOFF PASS usw_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The times are the cumulative times that the command prints. The other
checks (size, grid, structure, macros, design, crossings, equiv, parasitics,
corners, coverage, exceptions, sdc, rtl) passed too. Sign-off's hold slack
fell from +7.2 ps (port_final) to +4.3 ps, on the partition's own paths.

Run port_final 4: the scan_clk feed
-----------------------------------

The project's clock slew check, once extended from register pins to every
pin of the clock trees, read 142.9 ps at SS in shift mode at
``u_rx_clock.u_mux/A1`` on port_final 3 (124.0 ps at TT, 115.5 ps at FF),
against the 80 ps clock-path limit. The cause was one net: the scan_clk
pin's input buffer, a BUFx3 at the north edge (62.5, 114.8 um), drove the
test inputs of the receive, core and transmit clock muxes, which stand
between (18, 14) and (69, 7) um, over 174.5 um of wire.

The tree stage now turns that buffer into a BUFx12 (``cts(test_port_buffer)``)
and puts BUFx12 repeaters at most 60 um apart on the way to the muxes
(``cts(test_feed_step)``), the last at their centre, before the trees behind
the muxes are aligned for the test clock. On this partition that is two
repeaters on 102.9 um. The alignment then added 0, 1 and 5 buffers at the
core, receive and transmit muxes, with the three trees' registers at 303.2,
303.5 and 305.2 ps in test mode (302.4 ps as the latest before).

Run port_final 4 is the whole partition flow at commit 38074b4's flow
scripts, in a build folder of its own (4 min 49 s at 8 threads):

.. code-block:: text

   router violations   0 after detailed routing, 0 after the ECO
   final (flow)        SS setup +81.2 ps, hold +25.8 / +14.2 / +8.0 ps (SS / TT / FF)
   port_final 3        SS setup +80.0 ps, hold +25.1 / +13.8 / +7.9 ps
   check_slew          shift scan_clk 61.2 / 48.9 / 47.1 ps (SS / TT / FF), limit 80 ps: pass
                       func core_clk 61.2 ps, rx_clk 43.9 ps, tx_clk 27.5 ps at SS: pass

Only the slew check was run on it. Its whole sign-off and the other own
checks have not been run, so run port_final 3 stays the partition's signed-off
layout, and release 1.0 is built from the scripts before this change.

Whole sign-off of port_final 4
------------------------------

The layout of port_final 4 was built again, byte for byte in every stage's
stamp, in the build folder of run top_route 21 (commit c7aa23f's tree step,
which holds the same feed repeaters), and its whole sign-off was run there
without ``--record``, beside that top's layout (``-j 6``, 4,809 s):

.. code-block:: text

   SIGNOFF PASS usw_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lvs 247 s, equiv 351 s, macros 354 s, crossings 435 s, parasitics / electrical 1716 s,
         slack 1718 s (36 of 36), corners 1718 s, exceptions 2688 s, clocks 2689 s (16 of 16),
         sdc 2692 s, constrained 2725 s, power 2739 s, routing 2820 s, bench 2823 s,
         coverage 2936 s, ir 3174 s, rtl 3201 s, drc 3676 s, gatesim 4244 s, mutants 4809 s,
         goals, record

The feed repeaters stood in the flow at commits c7aa23f and 558434b, and
release 1.1 was built with them; its partition passed sign-off again. The
top of that release failed sign-off (``release_1_1.rst``), so the flow went
back to release 1.0's scripts at commit 21b885b, and the partition of
release 1.0 (run port_final 3) stays the one that the committed scripts
build.

Release 1.2's partition
-----------------------

Commit c7aa23f's tree step came back into the flow at commit 982dc2a with
the top's ECO balance, and release 1.2 (commit f747956, ``release_1_2.rst``)
was built with it: its partition's final DEF is that of port_final 4 byte
for byte, it passed its whole sign-off a third time (SIGNOFF PASS, 28
passed; setup +85.3 ps, hold +7.5 ps, 16.09 mW, IR drop 0.17%), and every
own check of the partition passes on it, the clock slew check included
(61.2 ps at SS in both modes). Port_final 4 is now the partition's
signed-off layout, and the committed scripts build it.
