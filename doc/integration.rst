Integration notes
=================

Oudh-SW is delivered as the hardened top ``usw_top``, an L-shaped block of
552.960 x 345.600 um less a north-east notch of 221.184 x 155.520 um, which
holds the eight placed copies of the partition ``usw_port``. The chip places
the block with the notch around the management CPU and the PHYs along the
outward edges of the partitions. The outline and the pin sides are derived in
the specification, section Floorplan, and the ports and registers are given in
the Oudh-SW interface document. Each figure below names the run that made it.

Views
-----

``make handoff`` builds the views of both levels from their final layouts
into ``build/handoff`` and lists each view with its size, checksum and the
commit that it came from. It needs the final layouts of both levels and the
partition's views (``make final-port abstract-port final-top``).

===================  ==================================================================================
view                 contents
===================  ==================================================================================
layout (GDS)         the partition, and the top merged with the partitions (the memories have no drawn cells)
abstract (LEF)       both levels, with the supply pins (partition M6, top M9) and the obstructions
timing (Liberty)     both levels at SS, TT and FF, each holding the arcs of the functional and shift modes
netlist              both levels, with and without the fill, tap and end cells
parasitics (SPEF)    both levels at SS, TT and FF
constraints (SDC)    both levels, functional and shift mode, as the final timing read them
pin order            both levels, and where each partition's pins lie in the top
===================  ==================================================================================

The timing views are written from constraints without the driving cell, so
each arc starts at the pin. Each corner is written in a session of its own:

======  =========  ============
corner  supply     temperature
======  =========  ============
SS      0.63 V     100 C
TT      0.70 V     25 C
FF      0.77 V     0 C
======  =========  ============

The partition meets setup and hold at all three corners in both modes (run
port_final), and the top's hold and clock trees at each corner are given in
the hand-off tables. Power and IR drop are judged at TT.

The memories are the kit's placeholder macros (``fakeregfile_128x64`` at the
top, ``fakeram_256x64`` in each partition). They have an abstract and a
typical Liberty view but no drawn layout, so their cells in the stream are
empty and the chip must put its own memories with the same pins in their
place.

PHY side
--------

Each port connects to an abutting M-PHY through RMMI, four lanes of 32 data
bits and 4 control flags in each direction. The PHYs align their lanes. The
receive registers capture on the falling edge of ``p<N>_rx_clk``, so the PHY
clock's duty cycle must lie between 40% and 60%. Receive data may change
from 150 ps after ``p<N>_rx_clk`` reaches the pin and must be stable 1.20 ns
after it. The constraints of both levels time the receive registers at both
ends of that range: a path between the two edges of a receive clock carries
343 ps of uncertainty beyond the clock's own, so the receive inputs are timed
against a falling edge 1372 ps after the rising one, and the retiming
registers against one at 2058 ps. Transmit data is launched from the rising edge of ``p<N>_tx_clk``
and is valid 1.20 ns after that edge at the pin, with 0.10 ns of hold. The
PHY clocks must run while the port's resets are asserted (Reset sequence).

Clocks at the boundary
----------------------

=================  ==========  ==================================================  ===============================
clock port         period      enters                                              insertion counted from
=================  ==========  ==================================================  ===============================
``core_clk``       851 ps      west wall of the notch, next to its inner corner    the top port
``p<N>_rx_clk``    3430 ps     over partition N's outward edge                     the partition pin
``p<N>_tx_clk``    3430 ps     over partition N's outward edge                     the partition pin
``scan_clk``       10 ns       west edge, across the band                          no budget
=================  ==========  ==================================================  ===============================

The insertion and skew budgets are those of the specification, section
Clock tree budgets. ``cfg_clk`` is ``core_clk`` divided by two inside the
top and is not a port. Its divider and the register block stand at the
notch's inner corner, beside the AXI4-Lite pins.

To line up with the top's own sinks, each clock pin of a partition must see
its clock earlier than those sinks by the insertion behind the pin. The
partition's views give that insertion as the earliest and latest arrival at
its sinks (``min_clock_tree_path`` and ``max_clock_tree_path``). At an input
transition of 40 ps, the views of run port_final 10 give:

======  =============  ==============================  ==============================
corner  pin            rising edge at the pin (ps)     falling edge at the pin (ps)
======  =============  ==============================  ==============================
SS      ``core_clk``   195.7 to 239.7                  208.2 to 260.2
SS      ``rx_clk``     146.9 to 173.6                  155.9 to 188.2
SS      ``tx_clk``     106.2 to 115.5                  115.0 to 128.8
TT      ``core_clk``   150.5 to 183.3                  159.5 to 198.6
TT      ``rx_clk``     111.6 to 131.9                  116.8 to 141.3
TT      ``tx_clk``     81.8 to 89.2                    86.8 to 97.7
FF      ``core_clk``   124.8 to 152.2                  131.4 to 164.6
FF      ``rx_clk``     91.6 to 108.7                   94.8 to 115.5
FF      ``tx_clk``     67.7 to 74.5                    71.0 to 80.7
======  =============  ==============================  ==============================

The falling edge counts for the receive registers on ``rx_clk`` and the
rising edge for every other register. The views' tables run from 0 to 320 ps
of input transition, and at SS the latest arrival grows by 6 to 9 ps from 40
to 80 ps. The views hold both modes, with ``scan_clk`` beside the functional
clocks, and the hand-off tables give ``scan_clk`` at each pin and the top's
insertion and skew at each corner. The partition's receive budget counts
from ``rx_clk`` at its pin, as the top's does, and its transmit budget from
the mean arrival of ``tx_clk`` at its registers.

Management CPU
--------------

The AXI4-Lite slave runs on ``cfg_clk``. The CPU, on ``core_clk``, samples
and drives ``s_axi_*`` on the ``core_clk`` edge that follows a cycle with
``cfg_phase`` high, which is the rising edge of ``cfg_clk``. Both are timed
from the mean arrival of their clock at the top's registers, with 0 ps of
hold:

================  ============  ==================================================================
port              clock         budget outside the top
================  ============  ==================================================================
``s_axi_*``       ``cfg_clk``   0.77 ns each way
``cfg_phase``     ``core_clk``  0.511 ns (60% of the period), as at the partition boundary
================  ============  ==================================================================

A master raises an AXI valid only from a ``cfg_clk`` edge after
``axi_rst_n`` has been released.

Supply
------

The block's supply pins are its VDD and VSS straps on M9, vertical, 1.6 um
wide, in pairs 1.6 um apart every 21.6 um (specification, Power grid). M8
and M9 carry nothing else. Each bump pad must overlap a strap of its own net.
With a strap of each net every 21.6 um, a pad narrower than 20.0 um does so
only where the bump map is aligned to the strap grid, which holds for the
16 um pads that the specification assumes.

Sign-off judges the static drop of each level alone: the partition from its
M6 pins (0.5% of VDD) and the top from its M9 pins (1.4%), each strap fed
along its whole length. The chip's own grid and bumps are therefore outside
these figures. Release 1.4's sign-off reads 1.30% of VDD (9.10 mV) and 1.26%
of VSS at the top, within its share of 1.4%, and 0.19% in the partition,
within its 0.5%.

Reset sequence
--------------

Every reset input is asynchronous and active low, and every register resets
synchronously, so the clocks of a domain must run while its reset is
asserted. Inside the top each reset reaches the first stage of its
synchronizers within one period of their clock. ``test_mode`` must be low,
because it holds the synchronized resets inactive.

=================  ==========================
reset              minimum length
=================  ==========================
``core_rst_n``     64 ``core_clk`` cycles
``axi_rst_n``      6 ``core_clk`` cycles
``p<N>_rx_rst_n``  16 ``p<N>_rx_clk`` cycles
``p<N>_tx_rst_n``  16 ``p<N>_tx_clk`` cycles
=================  ==========================

These are the specification's lengths (section Resets). ``axi_rst_n`` must
last three ``cfg_clk`` cycles because it reaches the AXI outputs through two
synchronizer stages, a stretch register that moves on every second
``core_clk`` edge and the output gate, which moves at ``cfg_clk`` rising edges.
A shorter reset can end before the outputs are held, and a master that has
dropped its access in the reset then sees a response to it. At power-up:

#. Start ``core_clk`` and the PHY clocks, and assert every reset.
   ``core_rst_n`` and ``axi_rst_n`` asserted together hold the ``cfg_clk``
   divider at a known phase.
#. Hold each reset for at least its minimum length, then release it. The
   resets may be released in any order.
#. Wait for STATUS.READY. After a core reset the register block rewrites
   every partition's DeviceID copy, and READY rises at most 261 ``core_clk``
   cycles after ``core_rst_n`` is released (262 if its first synchronizer
   stage misses the release).
#. Write the DeviceID table, then wait for the LINK_UP bits. A link starts
   its INIT exchange 512 core cycles after the reset that cleared it.

A core reset alone keeps the DeviceID table, which the register block
rewrites into every partition before READY rises again. A reset of one
port's PHY side restarts that port's link and no other.

Scan
----

Every register is a scan flop, and the block has 100 chains on
``scan_in[99:0]`` and ``scan_out[99:0]``. Chain ``11*N + k`` is chain ``k`` of
partition N, and chains 88 to 99 are the top's own. During the whole test
``test_mode`` is high, which clocks every register from ``scan_clk`` and holds
the synchronized resets inactive. ``scan_en`` is high while the chains shift.

Shift runs at 100 MHz. The tester drives ``scan_in`` and samples
``scan_out`` with 4.0 ns of the 10 ns period outside the block each way,
counted from the mean arrival of ``scan_clk`` at the top's registers, with
0 ns of hold. Only the functional and shift modes are constrained, so
capture on ``scan_clk`` is not timed. On release 1.4 the project's flat
timing across both levels meets shift-mode hold at every corner (+18.8,
+15.1 and +7.3 ps at SS, TT and FF), paths out of the partitions into the
top's registers included, and a capture pulse meets the same skew. In functional
operation ``test_mode`` and ``scan_en`` are low, and ``scan_en`` and
``scan_in`` change only while the functional clocks are stopped.

Each chain of a partition holds the flops of one clock domain only. A chain
marked inverting delivers the complement of what was shifted in. The
partition's chains, from run port_final 10:

=====  ============  =====  =========
chain  domain        flops  inverting
=====  ============  =====  =========
0      ``tx_clk``    169    yes
1      ``core_clk``  1308   no
2      ``core_clk``  1307   yes
3      ``core_clk``  1308   no
4      ``core_clk``  1307   yes
5      ``core_clk``  1308   no
6      ``core_clk``  1308   no
7      ``rx_clk``    732    no
8      ``core_clk``  1307   yes
9      ``rx_clk``    733    yes
10     ``core_clk``  1307   yes
=====  ============  =====  =========

Chains 7 and 9 begin with the falling-edge receive registers, which take
their first bit on the falling edge of ``scan_clk``. The top's own chains,
from run top_route 44:

===================================  ============  ==============  =========
chains                               domain        flops           inverting
===================================  ============  ==============  =========
88                                   none          0               no
89, 93, 96                           ``core_clk``  1319 each       yes
90, 92, 94, 95, 97, 98, 99           ``core_clk``  1318 each       no
91                                   ``cfg_clk``   622             no
===================================  ============  ==============  =========

The top's 13,805 flops fill eleven chains of at most 1,400 flops and one
clock domain each, so chain 88 holds no flop, and ``scan_in[88]`` is buffered
straight to ``scan_out[88]``. The ``cfg_clk`` divider register, clocked from
``core_clk``, ends chain 90. The project's shift simulation passes through
all 100 chains on the netlists of release 1.4 (the layouts of runs
port_final 10 and top_route 44).

Estimates
---------

The memories have typical views only. Timing derates them by 10% at every
corner, and sign-off adds a fixed power to each instance (specification,
Power grid). The figures that rest on them are estimates:

* setup and hold on paths into and out of the buffer and replay macros at
  SS and FF, and the hold buffers at the macro inputs at FF
* the power of both levels (16.07 mW for the partition and 338.3 mW for the
  top at TT on the workload in release 1.4, 319.6 mW of the top's in the
  blocks that it places, partitions and memories)
* the IR drop of both levels, given under Supply

Design status
-------------

The RTL is frozen at commit 49e892a. A later RTL change must carry its
reason in the commit message: a report, a review finding or a failing test.
Five changes followed the freeze. The transmitter starts a frame on its first
staged beat, because the workload test found the output line 79.0% busy with
frame data against the 88.6% of a busy line (89.1% after the change). The
AXI handshake outputs are gated by a register that moves on ``cfg_clk``'s
rising edges, because sign-off found the gate's ``core_clk`` path to the pins
347 ps short at the slow corner. The assertion that backs that gate's
multicycle exception skips the first clock edge (commit 82838d5), because
the top's unit testbench, which starts from a random state, found it firing
there with no earlier value to compare; the logic is unchanged.
The last two mend the link layer (commits 1df1151 and 5cb302f). The transmitter
chooses its next control beat from the kinds not yet sent in the gap,
leaving out the beat going out, because on a busy line TC1 AFCs passed
over a due TC0 AFC for several gaps (two TC0 AFCs 636.9 core cycles apart in
the testbench run control_beats); a frame that fails only its length
check counts as a CRC error; replays of both classes that start in one cycle
count twice; and the AFC refresh arms one AFC, not two, which the testbench
found once the chooser stopped sending the second in the same word.

Release 1.4 (the layouts that commit b897cfc builds, runs port_final 10 and
top_route 44) passes the whole sign-off at both levels and every one of the
project's own checks, in one ``make signoff`` from a clean checkout.

Hand-off tables
---------------

.. include:: handoff_tables.rst
