Link-layer mends and the receive timing at a 40% to 60% duty cycle
=================================================================

Both levels were laid out again from synthesis after the link layer's
mends (commits 1df1151 and 5cb302f: the control-beat choice, the length
failure counted as a CRC error, both classes' replays counted, and the AFC
refresh armed once) and after the functional constraints of both levels
began to time the receive paths at both ends of the PHY clock's duty cycle
(commit 2d390e8). Each run is ``make final-port`` or ``make final-top`` with
``LAYOUT_THREADS=8`` (runs top_route 33 and 34 with 4), and its figures come from the
flow's final report and the project's own checks
(``make check-timing-top check-clocks-top check-cells-top check-slew-top``,
``make check-clocks-port``).

Duty cycle
----------

Paths between the two edges of a receive clock carry 343 ps of setup and
hold uncertainty beyond the clock's own (102.9 ps setup, 10 ps hold), so the
receive inputs are timed against a falling edge at 1372 ps and the half-cycle
paths to the retiming registers against one at 2058 ps. In the partition's
first layout the worst receive input missed by 6.2 ps at SS:

.. code-block:: text

   1200.0 1408.7 v input external delay            (from the mean rx_clk arrival, 208.7 ps)
     16.8 1428.3 v input1398/Y (BUFx6f_ASAP7_75t_SL)
   1715.0          clock rx_clk (fall edge)
          1888.4 v u_lane_merge.capture_data[88]$_DFF_N_/CLK   (173.4 ps after the edge)
   -445.9 1442.5   inter-clock uncertainty
    -20.3 1422.2   library setup time
            -6.2   slack (VIOLATED)

The receive budget counts from the mean arrival of rx_clk at the partition's
registers, and the falling edge reached the receive registers 35 ps ahead of
that mean (they sit on early leaves, and the falling edge runs faster through
the tree). The tree step now gives each leaf's receive registers a clock
buffer of their own (``cts(late_registers)``).

==========================================  =============  ==============  ===================
partition, final report and own clock check  receive input  rx_clk skew SS  scan_clk skew shift
==========================================  =============  ==============  ===================
no buffer                                   -6.2 ps        13.8 ps         44.1 ps
one BUFx4                                   +17.0 ps       40.7 ps         79.2 ps
two BUFx4                                   +42.1 ps       65.4 ps         87.0 ps
one BUFx12 (commit 25ffd97)                 +13.6 ps       29.9 ps         68.7 ps
budget from rx_clk at the pin, no buffer    +127.2 ps      8.9 ps          44.1 ps
==========================================  =============  ==============  ===================

The receive registers come last of all of scan_clk's sinks in shift mode,
where the rx tree is also held back to the other trees' mean, so the
project's clock check misses its 60 ps skew limit there with every buffer.
The budget from the pin (commit 614b1a4) needed no buffer, but sign-off's
lock check refuses it: a port entry that sets ``against`` outside the locked
files moves the locked budgets. Commit 25ffd97 went back to the mean and the
BUFx12, the smallest skew that meets the receive budget.

The chooser of the next control beat first picked among the kinds after
the outcome of the cycle was known; on the partition with two BUFx4 its
path (``next_sequence`` to ``control_beat``, 25 levels) was the worst at
+25.9 ps at SS. Choosing for each outcome from registers and picking at the
end (committed in 1df1151) gave +38.9 ps, on another path.

Top
---

Each new partition changed the top's layout through its views, and the top's
hold buffers, which release 1.2 held to 6.63% of the standard-cell area, came
out between 7.88% and 9.86%.

=========  ========================================================  ===========  =======================================================
run        change                                                    hold cells   own checks that failed
=========  ========================================================  ===========  =======================================================
top 26     partition with two BUFx4 (commit 2d390e8)                 7.88%        shift hold -11.7 ps FF, core_clk skew 70.3 ps, clock
                                                                                  slew 132.6 ps, scan_clk skew 120.8 ps across levels
top 27     partition with the budget from the pin (614b1a4)          7.94%        cfg_clk insertion 452.3 ps
top 28     27, setup repair on the global routes with few cells      stopped      not run
           (a tool option)
top 29     partition's bw_* registers behind a clock buffer          8.43% [1]_   not run
top 30     partition with the BUFx12, divider feed split             9.06% [1]_   not run
top 31     partition with the BUFx12 (commit 25ffd97)                9.77%        shift hold -6.8 ps FF, scan_clk skew 120.4 ps across
                                                                                  levels
top 32     31 and the ECO's input hold lead (commit 906a159)         9.86%        scan_clk skew 120.4 ps across levels
top 33     32, shift-mode balance 20 ps ahead (commit 2d38ee0)       7.16%        clock slew 92.5 ps on a leaf net with 666 sinks below
top 34     33, the ECO splits leaves with up to 700 sinks below      7.46%        none other (sign-off: clock-pin transition at TT)
           (commit 7a79353)
top 35     34, the ECO splits leaves over 68 ps at SS                7.61%        none other; sign-off's failing leaf not split
=========  ========================================================  ===========  =======================================================

.. [1] counted from the hold buffers in the ECO's database (883.3 and
   949.2 um2) against run 31's standard-cell area, not by the check.

Causes found on the way:

* Run 27: the repair after the tree buffered the cfg_clk divider's output for
  its far loads, and that BUFx2, driving 24 fF of wire, stood in cfg_clk's
  path to its mux (48.7 ps and a 119 ps edge at the inverter behind it at
  SS). Run 30 hung the inverter on the divider's own output and the other
  loads behind a BUFx4, but its ECO ended with 45 pins over the 280 ps slew
  target and 12,195 hold buffers, and it was dropped; run 31's cfg_clk
  insertion passed (the buffer's load changed with the layout).
* Run 28: the hold repair on the global routes padded 3,384 cells where
  release 1.2's took 676. With setup repair held to the cells of failing
  paths (a tool option) it still added 3,388, and left -26.9 ps of setup, so
  the sizing before it was not the cause; it was stopped after global route.
* Runs 31 and 32: 1,480 endpoints missed hold in shift mode after routing,
  and the ECO's first round added 5,309 hold buffers; 5,353 of run 31's 13,117
  hold buffers hang straight on partition outputs. The flat timing also read
  the AXI inputs into the register block 6.8 ps short in shift mode at FF:
  the flow counts their budget from the mean scan_clk arrival over the top's
  registers, the flat timing over the partitions' registers too. The ECO now
  repairs the inputs' hold 15 ps beyond their budget (run 32: +8.2 ps).
* Run 33: the top's tree step held the muxes' test inputs back until the
  top's registers came within half a buffer of the partitions' latest in
  shift mode. A lead of 20 ps (4 buffers at the feed pins instead of 6) cut
  the hold buffers from 13,117 to 9,438 (out of the partitions 2.99% of the
  area) and the skew across levels from 120.4 to 106.4 ps. Its ECO left one
  leaf net of core_clk at 92.5 ps, since 666 sinks hang below it, over the
  split's bound of 400; run 34 raised the bound to 700, and the split passed
  the clock slew check (79.3 ps at SS) with hold at +8.4 ps at FF.

Sign-off of run 34 (``release_1_3.rst``) read 61.15 ps of clock-pin
transition at TT against 60 ps on 24 register clock pins of one core_clk
leaf (clknet_leaf_56, a BUFx12 to 58 loads), which reads 70.2 ps at SS,
under the ECO's split threshold of 75 ps. Run 35 lowered that threshold to
68 ps: the ECO split three more leaves, but this leaf read under 68 ps when
its first round measured it and rose to 70.2 ps with the later rounds'
routes, and the hold buffers rose to 7.61%; the setting was not committed.

Run 34's layout, on port_final 9, is the one signed off
(``runs/release_1_3.rst``). Its flat timing passes in both modes at every
corner, and of the project's checks it misses the hold-buffer share (7.46%
against 7%) and the partition's scan_clk skew in shift mode (68.7 ps against
60 ps); these and sign-off's clock-pin transition at TT stand in
``signoff/pending``.
