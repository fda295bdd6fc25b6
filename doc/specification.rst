Oudh-SW specification
=====================

Oudh-SW is the eight-port UniPro switch core of a mobile bridge chip. Each
port terminates four M-PHY HS-G4 lanes through RMMI, runs the data link layer
and routes each received frame through a central buffered crossbar to the
port that the frame's DeviceID selects. The core is built in ASAP7 for
1.175 GHz as two levels: the port partition ``usw_port``, hardened once and
placed eight times (``u_port0`` to ``u_port7``), and the top ``usw_top``,
which holds the input buffers, the allocator, the crossbar and the AXI4-Lite
register block.

The ports and registers are given in the Oudh-SW interface document. The
rules of the link layer, as model-checked, are given in the Link layer
chapter. This document gives the structure, the sizes and the budgets that
follow from them.

Data flow
---------

Receive
~~~~~~~

The PHY delivers one 16-byte word and 16 control flags per ``rx_clk`` cycle.
The receive registers capture it on the falling edge of ``rx_clk`` and retime
it to the rising edge, and ``usw_lane_merge`` puts the four lanes' bytes into
stream order. ``usw_rx_fifo`` moves the words to ``core_clk`` through an
asynchronous FIFO with Gray-coded pointers, and its read side splits each
word into two 8-byte beats.

``usw_link_rx`` finds frames, checks their sequence numbers, symbols, length
and CRC-16, and takes AFC, NAC and INIT beats out of the stream. An in-order
data frame is handed beat by beat to ``usw_router``, which looks its
DeviceID up in the 128-entry table, takes a 32-byte buffer unit from the
class's free list every four beats and writes each beat over ``bw_*`` into
the input buffer at the top. The units of a frame are chained in the
next-unit table beside the buffer. When the link layer accepts the frame, the
router commits it: its descriptor (first unit and length in bytes) joins the
virtual output queue of its output and class. A frame whose DeviceID has no
valid entry is dropped and counted, and its units are freed with their
credit returned. A frame that the link layer rejects frees its units without
credit, because the far end sends it again.

Switching
~~~~~~~~~

``usw_allocator`` sees the sixteen queue heads of every partition and, for
each output, a far-end credit count per class and a staging count shared by
both classes. Each cycle it grants each idle output to at most one idle
input, TC1 ahead of TC0 and round robin among inputs within a class, where
both counts cover the frame's units. The grant subtracts the units from both
counts in the same cycle. When the round-robin choice of a class is blocked
only by credits, the output is reserved for that head within its class until
the counts cover it, so a large frame cannot be starved by small ones of its
class. When a TC1 head holds its far-end credits but lacks staging space, TC0
grants to that output wait until the TC1 frame fits, so that short TC0 frames
cannot keep the shared staging space below a large TC1 frame's size.

``usw_input_buffer`` reads the granted frame from the port's TC0 or TC1
macros, one beat per cycle, following the frame's unit chain, and reads
exactly ``ceil(bytes/8)`` beats. It releases each unit to the input partition
once its last beat has been read, and the partition returns the unit's credit
to the far end in its next AFC. ``usw_crossbar`` carries one 64-bit beat per
cycle to the output partition, with the first, last, class and, on the last
beat, the count of valid bytes.

Transmit
~~~~~~~~

The beats enter the 48-beat staging FIFO of ``usw_link_tx``. A frame is
started on the line as soon as its first beat is in staging, since the
crossbar delivers the rest one beat a cycle, twice the line's rate. The link
layer gives each frame a sequence number of its class, frames it with SOF, EOF and
CRC-16, and keeps its data beats in the class's region of the replay buffer
until they are acknowledged. AFC, NAC and INIT beats are sent between frames
ahead of the next SOF. Staging space goes back to the top's staging count a
unit for every four beats that leave staging, and the last, partly used unit
with the frame's last beat. The next frame to the output is then granted
while this one still drains, so that a stream of 288-byte frames keeps the
line busy. ``usw_tx_fifo`` moves the words to
``tx_clk`` and ``usw_lane_dist`` spreads them over the four lanes. Transmit
data is launched from the rising edge of ``tx_clk``.

The switch rewrites only the link framing. The L3 header, the payload and the
end-to-end credits pass through byte for byte.

Rates and sizes
---------------

=====================================  ==========================================================
quantity                               derivation
=====================================  ==========================================================
line rate                              4 lanes x 32 bits x 291.52 MHz = 37.3 Gbps
internal rate                          64 bits x 1.175 GHz = 75.2 Gbps at each output
288-byte frame inside                  36 beats, 36 cycles (30.6 ns)
288-byte frame on the line             38 beats with SOF and EOF, 19 ``tx_clk`` cycles (65.2 ns)
unit                                   32 bytes, 4 beats, one link credit
TC0 buffer                             64 units, 256 lines, two 128x64 macros
TC1 buffer                             32 units, 128 lines, one 128x64 macro
descriptor store and next-unit table   96 entries, because every frame holds at least one unit
largest frame                          9 units
=====================================  ==========================================================

The beat width W is 64. At 64 bits a maximum frame takes 36 cycles, which
meets the required 36. A width of 32 would take 72 cycles, and a width above
64 would need a TC1 buffer wider than one 64-bit macro to read one beat per
cycle, so W stays 64.

Staging depth
~~~~~~~~~~~~~

The staging FIFO must hold one maximum frame, because the allocator grants a
frame only when the output has staging space for all of it. It must also
hold the beats that arrive while returned space is on its way back. Space is
returned when a frame's last beat leaves staging. The return takes two
registered hops to the allocator, one cycle for the grant and six more until
the next frame's first beat is registered in the output partition, about 9
cycles. The line drains half a beat per core cycle, so the FIFO must hold
about 5 beats more than one frame to keep the line busy across that loop.
Rounded up to whole units with a margin for the grant waiting on other
outputs, that gives 36 + 12 = 48 beats, or 12 units.

Replay buffer
~~~~~~~~~~~~~

The 256x64 single-port replay macro is split into one region of 128 lines per
class, because acknowledgements arrive in order within a class. A region holds
three maximum frames' data beats (108 lines) or up to 16 frames of one unit.
A 288-byte frame takes 76 core cycles on the line, so three frames cover an
acknowledgement round trip of over 200 cycles. Only data beats are kept; the
SOF and EOF of a replayed frame are rebuilt from a per-frame table of
sequence number, first line and length. The sequence window is 16 frames per
class with 5-bit sequence numbers, so a duplicate and a new frame are always
told apart.

Pipeline and latency
--------------------

From commit to the first beat at the output partition, without contention,
the pipeline takes 9 cycles:

=====  ===========================================================  =========================
edge   register                                                     place
=====  ===========================================================  =========================
0      commit: descriptor into the empty queue's head register      input partition boundary
1      request registered at the allocator                          top centre
2      eligibility: head valid, not masked, link up, counts cover   top centre
3      grant, credit counts updated in the next cycle               top centre
4      read address at the buffer macro's inputs                    beside the input partition
5      macro read (about 240 ps with the 10% derate)                macro
6      read data registered                                         beside the input partition
7      crossbar input registered                                    top centre
8      crossbar output registered                                   top centre
9      beat registered at the output partition's input              output partition boundary
=====  ===========================================================  =========================

The eligibility stage is the one cycle added to the plan's eight. The
comparison of every head's units with both counts of its output (128 heads)
cannot share a cycle with the two-sided arbitration at 851 ps. It uses counts
one cycle old, which is safe for two reasons. A granted output stays busy for
at least two cycles, so no decision sees a count before its own grant's debit.
Returned credits only raise the counts. Assertions in the allocator check
that no count goes below zero or above its maximum and that both counts cover
every grant.

The budget is 10 cycles. Each hop carries at most about 300 um of wire, and
every interface between the levels is registered on both sides. A queue that
has been granted is masked until its next head arrives, so a stale head is
never granted.

The testbench measures the latency through the PROBE_COMMIT register and the
frame time through PROBE_STALL (Oudh-SW interface, Registers).

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a rectangle whose core holds its cells at 64% utilization
when placement starts. The area counts every flop as its scan flop, because
the scan flops replace the synthesized ones after the floorplan, and it
counts the tap and end cells that the rows will get, at four a row. The
figures are those of the netlist of run port_final, on the frozen RTL.

=====================================  ===========  ============================================
item                                   area (um2)   source
=====================================  ===========  ============================================
standard cells, flops as scan flops    6,387.8      synthesized netlist
replay macro                           702.2        ``fakeram_256x64``, 16.720 x 42.000 um
tap and end cells                      49.2         1,688 cells of 0.108 x 0.270 um (422 rows)
total                                  7,139.2
core at 64%                            11,155.0     7,139.2 / 0.64
=====================================  ===========  ============================================

The core keeps the aspect of the first cut of the outline, a height of 100/86
of the width. Its height is rounded to whole pairs of rows (0.540 um), and
its width to 0.432 um, the common grid of the 0.054 um site and the 0.048 um
M5 track pitch. The tap estimate is repeated with the new row count until the
size settles:

===============  ================================================================================
quantity         derivation
===============  ================================================================================
core height      sqrt(11,155.0 x 100/86) = 113.89 um, rounded to 113.940 um (422 rows)
core width       11,155.0 / 113.940 = 97.90 um, rounded to 98.064 um
utilization      7,139.2 / (98.064 x 113.940) = 7,139.2 / 11,173.4 = 63.9%
die              98.064 + 2 x 1.080 = 100.224 um wide, 113.940 + 2 x 1.080 = 116.100 um tall
die area         11,636 um2
===============  ================================================================================

The margin of 1.080 um is four rows on every side. The outline was frozen
with the RTL at these figures and is set in the partition's floorplan
settings, so that a later netlist is placed in the same outline and the top
keeps its size.

Partition pins and macro
~~~~~~~~~~~~~~~~~~~~~~~~

The south edge of the partition faces outward and carries the RMMI pins:
receive (``rmmi_rx_*``, ``rx_clk``, ``rx_rst_n``) in the west half and
transmit (``rmmi_tx_*``, ``tx_clk``, ``tx_rst_n``) in the east half. The
north edge faces the band of the top and carries the other 542 pins in one
span centred on the edge, in the order of the data flow:

========================================================================  =====  ===============
group                                                                     pins   span (um)
========================================================================  =====  ===============
buffer writes and queue heads (``bw_*``, ``rq_*``)                        360    18.9 to 60.4
grants, configuration, status, ``core_clk``, ``core_rst_n`` and scan      88     60.4 to 70.5
crossbar output and credits (``xo_*``, ``cr_*``)                          94     70.5 to 81.3
========================================================================  =====  ===============

The span gives every pin two M5 tracks with 20% to spare, 542 x 2 x 0.048 x
1.2 = 62.4 um. Pins lie on M5, at least two tracks apart.

The replay macro stands in R0 flush against the east edge of the core, near
the transmit pins, with its centre at about 45% of the core height. Its pins, all
on its west edge on M4, face the transmit logic. It lies at x 82.424 to
99.144 um and y 32.400 to 74.400 um, on the 2.16 um grid on which macro pins
meet M4 tracks and macro edges meet row boundaries. Global placement keeps
a strip of 2.16 um in front of the pins free of cells, so that the hold
buffers that the macro's 50 ps input hold needs later land beside the pins.
Detailed placement may use the strip. The rows keep a halo of 1.08 um around
the macro, and row pieces shorter than 14 um are left out, so that every row
piece holds a tap.

Top outline
~~~~~~~~~~~

The top is a rectangle W x H less a north-east notch 0.40 W wide and 0.45 H
tall, which holds the management CPU. Five partitions stand on the south edge
(ports 0 to 4, west to east), and three, mirrored about the x axis, on the
north edge of the west leg (ports 5 to 7). A strip of top rows between the die
edge and each row of partitions holds the buffers of the top's ports. The
band between the two rows holds the buffer macros, the allocator and the
crossbar. The figures below come from the floorplan of run top_route 9.

=================  ====================================================================================
quantity           derivation
=================  ====================================================================================
partition pitch    100.224 + 10.0 (channel) = 110.224 um, rounded up to the 0.432 um grid: 110.592 um
channel            110.592 - 100.224 = 10.368 um
die width W        2 x 5.0 (edge) + 4 x 110.592 + 100.224 = 552.592 um, rounded up to 552.960 um
leg                5.0 (strip) + 116.100 = 121.100 um
buffer row         4.32 (gap to the partition) + 33.600 (macro) + 1.08 (halo) = 39.000 um
centre strip       2,624.6 um2 / 0.5 / 220.448 um + 2 x 1.08 = 25.97 um
band               2 x 39.000 + 25.97 = 103.97 um
die height H       the largest of 2 x 121.100 + 103.97 = 346.17 um, 121.100 / 0.45 = 269.1 um and
                   (121.100 + 39.000) / 0.55 = 291.1 um, rounded to the 2.16 um grid: 345.600 um
notch width        0.40 x 552.960 = 221.184 um, from x 331.776 um
notch height       0.45 x 345.600 = 155.520 um, from y 190.080 um
band as built      345.600 - 2 x 121.100 = 103.40 um, the rounding taking 0.57 um off the centre strip
die area           552.960 x 345.600 - 221.184 x 155.520 = 156,704 um2
=================  ====================================================================================

The channel is set at 10 um, within the 12 um that the requirements allow.
The centre strip holds the allocator and crossbar (2,624.6 um2 of cells in
the netlist of run top_route 9) at the guide density of 0.5, over the width
of two partitions and their channels, 2 x (100.224 + 10.0) = 220.448 um. A
density of 0.4 was tried and rejected (run top_guide_density 3). Of the three
terms of the height, the first stacks both rows of partitions and the band,
the second keeps the north row beside the notch, and the third keeps ports 3
and 4 with their buffer row below the notch. The west leg, 552.960 - 221.184
= 331.776 um wide, holds three partitions with 5.184 um at each end. The
outline was frozen with the RTL at these figures and is set in the top's
floorplan settings.

Placement of the partitions and macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition ``u_portN`` of the south row is placed in R0 at x = 5.184 + N x
110.592 um, y = 4.320 um. The north row, ports 5 to 7 in the same columns as
ports 0 to 2, is placed in MX at y = 224.640 um, which turns the RMMI pins of
those partitions to the north edge and their inward pins to the band. The
edge of 5.0 um and the strip of 5.0 um are rounded to the 0.432 um grid in x
and to the 2.16 um grid in y. The strips left between the core's edge and
the partitions are 3.24 um deep in the south and 3.78 um deep in the north,
and the two rows of partitions stand 224.640 - 120.420 = 104.22 um apart.
Global placement keeps out of the strips, and detailed placement puts the
port buffers there.

Each port's three buffer macros stand in the band at least 4.32 um inward
of its partition, as a group 3 x 8.36 + 2 x 18.0 = 61.08 um wide centred on
the partition. On the 2.16 um grid the south row lies at y 125.280 to
158.880 um, 4.86 um from its partitions, and the north row at y 185.760 to
219.360 um, 5.28 um from its partitions. The pins of a buffer macro all lie on one edge, on M4:

=====================  ========================  ===========  =====================
macro                  contents                  orient       pins face
=====================  ========================  ===========  =====================
``g_ram[0].u_ram``     TC0 lines 0 to 127        MY           east, into gap 1
``g_ram[1].u_ram``     TC0 lines 128 to 255      R0           west, into gap 1
``g_ram[2].u_ram``     TC1 lines 0 to 127        R0           west, into gap 2
=====================  ========================  ===========  =====================

Each 18 um gap leaves room for the registers that drive and capture the
pins facing it. In front of every pin edge a strip 2.0 um wide, beyond the row halo and
its end cells, is kept free of cells, and M5 is blocked for 0.1 um over the
pin column. The macro's 211 pins lie within 33.6 um, and the router reaches
them on M4 only, because vias dropped from M5 tracks over the column shorted
neighbouring pins.

Two placement guides hold the logic that serves all ports:

* The allocator and crossbar (17,950 cells in run top_route 9) are guided
  into the centre strip between the buffer rows, x 124.4 to 345.6 um and
  y 159.4 to 185.6 um. The region is two partition pitches wide and centred
  at the mean x of the eight inward edges, 235.0 um or 0.425 W, so every
  request, grant and credit reaches the allocator in one registered hop.
* The register block, the ``cfg_clk`` divider and the clock muxes (4,011
  cells) are guided into a square at the notch's inner corner, x 331.8 to
  366.3 um and y 155.5 to 190.1 um. Its side of 34.5 um holds their cells at
  the guide density of 0.5.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 14 8 34

   * - pins
     - edge
     - layer
     - place
   * - ``p<N>_*`` of ports 0 to 4 (RMMI, PHY clocks and resets)
     - south
     - M5
     - over the partition's outward edge
   * - ``p<N>_*`` of ports 5 to 7
     - north
     - M5
     - over the partition's outward edge
   * - ``core_clk``, ``core_rst_n``, ``axi_rst_n``, ``cfg_phase``, ``s_axi_ar*``, ``s_axi_r*``
     - west wall of the notch
     - M4
     - upward from 1.0 um above the inner corner, every fourth track (0.192 um), ``core_clk`` first
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - south edge of the notch
     - M5
     - eastward from 1.0 um beyond the inner corner, every fourth track
   * - ``scan_clk``, ``scan_en``, ``test_mode``, and the scan ports of the top and of ports 0 to 2 and 5 to 7
     - west
     - M4
     - across the band, y 120.42 to 224.64 um
   * - ``scan_in`` and ``scan_out`` of ports 3 and 4 (chains 33 to 54)
     - east
     - M4
     - below the notch, y 120.42 to 190.08 um

The pins on the notch are 0.2 um deep and stand 0.08 um back from its
edges, because the router takes the notch's edges for wide metal, which
needs 0.072 um to a pin on M4 or M5.

Clocks
------

=============  ======================  ===========  ================================================
clock          source                  period       domain
=============  ======================  ===========  ================================================
``core_clk``   chip PLL, top port      851 ps       link layer, router, buffers, allocator, crossbar
``cfg_clk``    ``core_clk`` / 2        1702 ps      AXI4-Lite register block
``rx_clk``     PHY of each port        3430 ps      receive registers, lane merge, receive FIFO write
``tx_clk``     PHY of each port        3430 ps      transmit FIFO read, lane distribution, transmit registers
``scan_clk``   test pin                10 ns        every register in shift mode
=============  ======================  ===========  ================================================

Setup uncertainty is 3% of each period and hold uncertainty 10 ps.
``cfg_clk`` is synchronous to ``core_clk`` and paths between them are timed as
ordinary paths. ``rx_clk`` and ``tx_clk`` are asynchronous to ``core_clk`` and
to each other, and cross only through the two asynchronous FIFOs and
two-stage synchronizers. Each level passes the clocks that enter it from
outside through ``usw_clock_mux``, which selects ``scan_clk`` while
``test_mode`` is high.

The PHY changes receive data 150 ps after ``rx_clk`` reaches the pin, and the
receive registers see that edge up to 380 ps later. Capture on the rising
edge would need about 250 ps of hold delay on each of 144 inputs, so the
receive registers capture on the falling edge and retime to the rising edge.
This holds for a PHY clock duty cycle between 40% and 60%.

Clock tree budgets
~~~~~~~~~~~~~~~~~~

=============  ==================  ==========================  ==============
clock          insertion delay     measured from               skew
=============  ==================  ==========================  ==============
``core_clk``   650 ps at most      top port                    60 ps, 120 ps across both levels
``cfg_clk``    450 ps at most      top port                    60 ps
``rx_clk``     380 ps at most      partition pin               60 ps
``tx_clk``     380 ps at most      partition pin               60 ps
=============  ==================  ==========================  ==============

Every pin of every clock tree (buffers, gates, muxes and register clock
pins) sees a transition of at most 80 ps at the slow corner. The SDC of each
level and mode states this limit with ``set_max_transition -clock_path``, and
the project's clock check reads it at every corner.

The macro clock pins hang on the register tree, not on a separate macro
tree. The register block's sinks sit ahead of the ``core_clk`` sinks that are
balanced to the partitions, so the ``cfg_clk`` to ``core_clk`` transfers need
their own hold budget.

Resets
------

Every reset input is asynchronous and active low. Each level synchronizes
each reset in its own domain with ``usw_reset_sync``, and every register
resets synchronously, because no ASAP7 scan flop has an asynchronous reset.
``test_mode`` holds the synchronized resets inactive.

=================  ==========================================================================================
reset              effect of this reset alone
=================  ==========================================================================================
``core_rst_n``     clears the partitions' core logic, the allocator, the input buffers' tables and the crossbar;
                   every link restarts; the register block keeps running and answers core-side accesses with
                   SLVERR until every partition's DeviceID copy has been rewritten from the master table
``axi_rst_n``      clears the register block; the master DeviceID table reads back invalid afterwards,
                   while the partitions' copies and traffic are not affected
``p<N>_rx_rst_n``  resets port N's receive and transmit FIFOs as a unit and restarts port N's link; frames
                   already committed in its input buffer are still delivered; no other port is affected
``p<N>_tx_rst_n``  as ``p<N>_rx_rst_n``
=================  ==========================================================================================

Minimum reset lengths, long enough for the reset synchronizers, the
FIFOs' start handshake across both clocks and the reload of the DeviceID
copies to begin:

=================  ==========================  ===============================================================
reset              minimum length              what it must cover
=================  ==========================  ===============================================================
``core_rst_n``     64 ``core_clk`` cycles      reset synchronizer, each FIFO crossing with one cycle for
                                               metastability, and the handshake round trip
``axi_rst_n``      6 ``core_clk`` cycles       both synchronizer stages, the stretch register and the output
                   (three ``cfg_clk`` cycles)  gate, so that the AXI outputs are held before the release
``p<N>_rx_rst_n``  16 ``rx_clk`` cycles        synchronizer, both FIFO crossings and the handshake
``p<N>_tx_rst_n``  16 ``tx_clk`` cycles        as ``p<N>_rx_rst_n``
=================  ==========================  ===============================================================

At these lengths both sides of every FIFO behind the reset are stopped with
both pointers at zero when the reset ends. Shorter resets still restart both
FIFOs, later. After a core reset the register block waits 128 cycles for the
partitions' own resets and then writes the 128 DeviceID entries to every
copy. READY therefore rises at the 260th or 261st ``core_clk`` edge after
``core_rst_n`` rises, depending on the phase of ``cfg_clk``, and one edge
later if the first synchronizer stage misses the rise.

``axi_rst_n`` reaches the AXI handshake outputs through two synchronizer
stages on ``core_clk``, the stretch register, which moves only on every second
``core_clk`` edge, and the gate in front of the outputs, which moves only at
``cfg_clk`` rising edges. The ready and valid outputs are therefore low, and
the register block is in reset, from the fourth or fifth ``core_clk`` edge
after ``axi_rst_n`` falls, depending on the phase of ``cfg_clk``, or from one
edge later if the first synchronizer stage misses the fall. That is at most 6
``core_clk`` cycles after the fall, which sets the minimum length. A shorter
reset can end while the outputs still show a response to an access taken
before it.

``cfg_clk`` keeps running through every reset but one: the divider is held at
a known phase only while ``core_rst_n`` and ``axi_rst_n`` are both asserted,
which is power-up. ``axi_rst_n`` is synchronized on ``core_clk`` and stretched
over at least two ``cfg_clk`` edges. A write response is given only after the
``core_clk`` stage has taken the write, so an acknowledged write is never
lost.

No port accepts a transfer while the logic behind it is in reset. The AXI
ready outputs are low while the register block is in reset, as given above,
and receive data is discarded while the link restarts. The transmit side
sends only IDLE from the third ``tx_clk`` edge after ``p<N>_rx_rst_n`` or
``p<N>_tx_rst_n`` falls, or the fourth if the first synchronizer stage misses
the fall, until the link sends INIT after its restart.

Scan
----

Every register is a scan flop and every clock gate has a test enable on
``scan_en``. Chains hold at most 1,400 flops, against the specification's
limit of 1,500, and each stays inside one clock tree (partition ``core_clk``,
``rx_clk`` and ``tx_clk``; top ``core_clk`` and ``cfg_clk``), so no chain
needs a lockup latch. The falling-edge receive registers lead their chain.
No chain ends on a synchronizer's first stage. Each partition's chains go to
their own top ports.

Power
-----

The macros draw 1.5 mW for each 128x64 register file and 2 mW for each
replay macro, 52 mW in all. The first estimate of the whole block is 150 to
200 mW at the typical corner. The static IR-drop limit of 2% per rail is
shared as 0.5% in the partition and 1.4% at the top, because the drops of the
two levels add. The bumps are assumed on a 40 um pitch for each rail, each
feeding the M9 straps across its 16 um pad.

Power grid
----------

Each level has a grid of its own, from the cell rails to its supply pins.
The partition's grid ends in M6 straps, which are its supply pins. The top's
grid adds M7, M8 and M9, and its M9 straps are the supply pins of the whole
block. M8 and M9 carry nothing but the supplies.

=======  ==================  ==========  ============  ==========  ===========  ==============
layer    direction           width (um)  spacing (um)  pitch (um)  offset (um)  levels
=======  ==================  ==========  ============  ==========  ===========  ==============
M1, M2   along the rows      0.018                                              both
M5       vertical            0.120       0.072         2.16        1.500        both
M6       horizontal          0.288       0.096         4.32        1.504        both
M7       vertical            0.544       0.576         10.8        2.000        top
M8       horizontal          1.600       1.600         21.6        4.000        top
M9       vertical            1.600       1.600         21.6        4.000        top
=======  ==================  ==========  ============  ==========  ===========  ==============

The rails follow the cells' supply pins along the rows. Each strap
position above them holds a VDD and a VSS strap, the spacing apart, and
repeats at the pitch from the offset, counted from the core's origin. The
straps take 2 x width / pitch of each layer: 11% of M5, 13% of M6, 10% of M7
and 15% of M8 and M9. The kit's example grid places M5 and M6 every 5.4 um,
and the partition's closer straps serve its small share of the drop. Vias
join the rails to M5 and each layer to the next. The via arrays between M6
and M7 and between M8 and M9 are spaced at a cut pitch of 0.078 um and
0.114 um, because the default arrays break the deck's via spacing rules.

The memories and the partitions are joined to the grid over them:

* The buffer and replay macros have their supply pins on M4, across the
  macro. Vias join them to the M5 straps that cross each macro, and the cell
  rails stop 1.0 um from it.
* Each partition instance at the top is reached through its M6 supply pins
  by vias from the top's M7 straps that cross it, at the same cut pitch of
  0.078 um.

Sign-off feeds each level's supply nets over its supply pins on their top
layer, along their whole length, at the power of the testbench's workload at
the typical corner (0.70 V). The drop limit of 2% per rail is shared between
the levels as the Power section gives:

============  ============  ==========  ==============
level         supply pins   drop limit  drop at 0.70 V
============  ============  ==========  ==============
``usw_port``  M6 straps     0.5%        3.5 mV
``usw_top``   M9 straps     1.4%        9.8 mV
============  ============  ==========  ==============

The configurations name no feed points, so the bumps that the Power section
assumes are not modelled, and the top's figure holds only where every M9
strap is fed along its length.

Sign-off adds to each memory instance the power that its configuration
gives for the macro, and each partition instance at the top draws the power
of the partition's own sign-off run:

=======================  ====================  ============================  ========================
macro                    where                 instances                     power per instance (mW)
=======================  ====================  ============================  ========================
``fakeregfile_128x64``   top, buffer band      24                            1.5
``fakeram_256x64``       partition             8, one in each partition      2.0
=======================  ====================  ============================  ========================

Their Liberty views are typical only (0.70 V, 25 C) and give a leakage of
128.9 uW for each macro. Figures of power and drop that rest on these macro
powers are estimates.

Vt mix
------

SLVT cells make up at most 32% of the cells at each level. LVT is
unrestricted. Registers that launch into the buffer macros use the SRAM
threshold flavour, so that hold at the macro inputs at the fast corner needs
at most one hold buffer per pin.
