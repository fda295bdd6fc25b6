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
``axi_rst_n``      4 ``core_clk`` cycles       the synchronizer missing one edge, then two ``cfg_clk`` edges
``p<N>_rx_rst_n``  16 ``rx_clk`` cycles        synchronizer, both FIFO crossings and the handshake
``p<N>_tx_rst_n``  16 ``tx_clk`` cycles        as ``p<N>_rx_rst_n``
=================  ==========================  ===============================================================

At these lengths both sides of every FIFO behind the reset are stopped with
both pointers at zero when the reset ends. Shorter resets still restart both
FIFOs, later. After a core reset the register block waits 128 cycles for the
partitions' own resets and then writes the 128 DeviceID entries to every
copy, so READY returns about 260 core cycles after the reset ends.

``cfg_clk`` keeps running through every reset but one: the divider is held at
a known phase only while ``core_rst_n`` and ``axi_rst_n`` are both asserted,
which is power-up. ``axi_rst_n`` is synchronized on ``core_clk`` and stretched
over at least two ``cfg_clk`` edges. A write response is given only after the
``core_clk`` stage has taken the write, so an acknowledged write is never
lost.

No port accepts a transfer while the logic behind it is in reset: the AXI
ready outputs are low while the register block is in reset, receive data is
discarded while the link restarts, and the transmit side sends IDLE beats.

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

Vt mix
------

SLVT cells make up at most 32% of the cells at each level. LVT is
unrestricted. Registers that launch into the buffer macros use the SRAM
threshold flavour, so that hold at the macro inputs at the fast corner needs
at most one hold buffer per pin.
