Oudh-SW interface
=================

Oudh-SW is seen from outside through eight RMMI port pairs, an AXI4-Lite
register slave, clocks, resets and scan. This page gives every port and
register of the top ``usw_top`` and of the port partition ``usw_port``, the
line format on RMMI, and the outcome wherever two requests can meet on one
address or resource. Numbers that the testbench needs are given here once.

Sizes
-----

============================  ==========  ==========================================
name                          value       meaning
============================  ==========  ==========================================
W                             64          beat width in bits (8 bytes)
ports                         8           partitions ``u_port0`` to ``u_port7``
classes                       2           TC0 and TC1
queues per partition          16          one per output and class, ``q = 2*output + class``
unit                          32 bytes    buffer allocation and link credit unit (4 beats)
TC0 buffer per port           64 units    256 lines of 64 bits, two 128x64 macros
TC1 buffer per port           32 units    128 lines of 64 bits, one 128x64 macro
frame length                  1 to 288    bytes of L3 header, payload and end-to-end credits
maximum frame                 36 beats    9 units
staging FIFO                  48 beats    12 units, shared by both classes
replay buffer                 256 lines   128 lines per class
sequence numbers              5 bits      per class, at most 16 frames unacknowledged
DeviceID table                128         entries of {valid, output port}
============================  ==========  ==========================================

Top ports
---------

``<N>`` is the port number 0 to 7. All RMMI signals of port N are timed
against that port's own PHY clock at the pin.

==============================  ========  ===========  ===============  =====================================================================
port                            dir       width        clock            meaning
==============================  ========  ===========  ===============  =====================================================================
``core_clk``                    in        1            --               switch clock, 1.175 GHz
``core_rst_n``                  in        1            async            core reset, active low
``axi_rst_n``                   in        1            async            register block reset, active low
``p<N>_rx_clk``                 in        1            --               receive clock from PHY N, 291.52 MHz
``p<N>_rx_rst_n``               in        1            async            receive side reset of port N
``p<N>_rmmi_rx_data``           in        128          ``p<N>_rx_clk``  four lanes of 32 bits
``p<N>_rmmi_rx_flag``           in        16           ``p<N>_rx_clk``  four lanes of 4 control flags
``p<N>_tx_clk``                 in        1            --               transmit clock from PHY N, 291.52 MHz
``p<N>_tx_rst_n``               in        1            async            transmit side reset of port N
``p<N>_rmmi_tx_data``           out       128          ``p<N>_tx_clk``  four lanes of 32 bits
``p<N>_rmmi_tx_flag``           out       16           ``p<N>_tx_clk``  four lanes of 4 control flags
``s_axi_awaddr``                in        12           ``cfg_clk``      write address (byte address)
``s_axi_awvalid``               in        1            ``cfg_clk``
``s_axi_awready``               out       1            ``cfg_clk``
``s_axi_wdata``                 in        32           ``cfg_clk``
``s_axi_wstrb``                 in        4            ``cfg_clk``      only ``4'hF`` writes; other values get SLVERR
``s_axi_wvalid``                in        1            ``cfg_clk``
``s_axi_wready``                out       1            ``cfg_clk``
``s_axi_bresp``                 out       2            ``cfg_clk``      OKAY (0) or SLVERR (2)
``s_axi_bvalid``                out       1            ``cfg_clk``
``s_axi_bready``                in        1            ``cfg_clk``
``s_axi_araddr``                in        12           ``cfg_clk``
``s_axi_arvalid``               in        1            ``cfg_clk``
``s_axi_arready``               out       1            ``cfg_clk``
``s_axi_rdata``                 out       32           ``cfg_clk``
``s_axi_rresp``                 out       2            ``cfg_clk``      OKAY (0) or SLVERR (2)
``s_axi_rvalid``                out       1            ``cfg_clk``
``s_axi_rready``                in        1            ``cfg_clk``
``cfg_phase``                   out       1            ``core_clk``     high in the ``core_clk`` cycle before each rising edge of ``cfg_clk``
``scan_clk``                    in        1            --               scan clock, 100 MHz
``scan_en``                     in        1            ``scan_clk``     shift enable
``test_mode``                   in        1            static           clocks from ``scan_clk``, resets held inactive
``scan_in``                     in        TSC          ``scan_clk``     chain inputs, partitions' first
``scan_out``                    out       TSC          ``scan_clk``     chain outputs
==============================  ========  ===========  ===============  =====================================================================

The AXI4-Lite interface has no ``awprot`` or ``arprot``. ``cfg_clk`` is
``core_clk`` divided by two inside the top and is not a port. The management
CPU samples and drives ``s_axi_*`` on the ``core_clk`` edge that follows a
cycle with ``cfg_phase`` high. TSC, the number of chains, is
``8 * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS`` (package ``usw_pkg``, 11 and 12,
so 100 chains); chain ``PORT_SCAN_CHAINS*N + k`` is chain ``k`` of partition
N, and the last 12 are the top's own. A master raises an AXI valid only from
a ``cfg_clk`` edge after ``axi_rst_n`` has been released.

RMMI line format
----------------

Each ``rx_clk`` or ``tx_clk`` cycle carries one 16-byte word. Lane ``l``
(0 to 3) carries bits ``32*l+31:32*l`` of the data and bits ``4*l+3:4*l`` of
the flags. Byte ``j`` (0 to 15) of the word is lane ``j mod 4``, byte
``j div 4`` of that lane (bits ``8*(j div 4)+7:8*(j div 4)`` of the lane), and
its flag is bit ``j div 4`` of the lane's flags. A flag marks a control
symbol. Lanes are aligned by the PHY.

The word is two beats of 8 bytes. Beat 0 (bytes 0 to 7) is sent first. Every
beat is either a data beat (no flag set) or a control beat (the flag of its
byte 0 set, no other flag set). A beat with any other flag pattern is a
symbol error.

Between frames the receiver discards a data beat, an EOF or a beat with a bad
flag pattern and counts it as a CRC error (counter 1). The data beats that
follow a stray data beat are discarded without a further count up to the next
SOF, EOF or other control beat. A control beat with an unknown code is
ignored. Errors inside a frame are given in the Link layer chapter, section
Frame checks.

Control beats, by byte 0:

=======  ==========  ==========================================================
byte 0   name        bytes 1 to 7
=======  ==========  ==========================================================
0xBC     IDLE        all zero; carries nothing
0xFB     SOF         1: class (bit 0), 2: sequence number (bits 4:0), 3 to 7: zero
0xFD     EOF         1, 2: frame length in bytes (little endian, 1 to 288), 3 to 5: zero, 6, 7: CRC
0xF7     AFC         1: class, 2: acknowledged sequence number, 3: credit count, 4, 5: zero, 6, 7: CRC
0xFE     NAC         1: class, 2: expected sequence number, 3 to 5: zero, 6, 7: CRC
0xF1     INIT        1: bit 0 SEEN (an INIT has been received from the far end), bit 1 UP (the one answer of an up end), 2 to 5: zero, 6, 7: CRC
=======  ==========  ==========================================================

A data frame is an SOF beat, ``ceil(length/8)`` data beats and an EOF beat,
in consecutive beats with no IDLE or other control beat inside. Bytes of the
last data beat beyond the length are zero. The frame's bytes are the L3
header, payload and end-to-end credits, byte 0 first; byte 0 is the L3 short
header, whose bits 6:0 are the destination DeviceID. The switch forwards
these bytes unchanged and writes new SOF and EOF beats.

The CRC is CRC-16 with the polynomial ``x^16 + x^12 + x^5 + 1`` (0x1021),
initial value 0xFFFF, no reflection and no final inversion, taken over bytes
in order, most significant bit first. A data frame's CRC covers every byte of
the SOF beat, every data beat and the EOF beat with its bytes 6 and 7 taken
as zero. A control beat's CRC covers its own 8 bytes with bytes 6 and 7
taken as zero. The CRC is sent low byte in byte 6 and high byte in byte 7.

Link protocol
-------------

Each class has its own 5-bit sequence numbers, replay region and credits.
The link protocol rules (window, acknowledgement, NAC, replay, timeout and
restart) are given in the specification, section Link layer, which records
the results of the protocol models.

* A transmitter sends a data frame of class C only while it holds credits for
  the frame's whole length in units (``ceil(length/32)``) and fewer than 16
  frames of class C are unacknowledged.
* An AFC acknowledges every frame of its class up to and including its
  sequence number, and carries the receiver's credit count: the number of
  units freed since the link came up, modulo 256, plus the buffer's free
  units when the link came up. The transmitter's credit is that count minus
  the units it has charged since the link came up, modulo 256. A far end's
  buffer of a class holds at most as many units as the switch's own (64 TC0,
  32 TC1).
* A NAC asks for every unacknowledged frame of its class to be sent again,
  from the oldest.
* INIT restarts the link: both ends clear sequence numbers, replay and
  credits before any data frame flows. After every reset that clears link
  state an end sends IDLE and discards what it receives for ``INIT_HOLD``
  (512 core cycles), then sends INIT. Staging is discarded when the link
  leaves UP, and crossbar beats are dropped while ``cr_link_up`` is low.
* A replay starts when no acknowledgement has progressed for
  ``REPLAY_TIMEOUT`` (1024 core cycles). While the link is up, an AFC of each
  class falls due ``AFC_REFRESH`` (256 core cycles) after the last one.
* In each gap between frames a transmitter sends every pending AFC, NAC and
  INIT beat ahead of the next SOF, and IDLE when it has nothing to send.

Partition ports
---------------

``usw_port`` has the ports below. All ports other than RMMI, clocks, resets
and scan are on ``core_clk``, registered on both sides of the boundary. A
queue index is ``q = 2*output + class``; a unit number counts within its
class (TC0 0 to 63, TC1 0 to 31); a line address counts within its class
(TC0 0 to 255, TC1 0 to 127), and line ``4*u + k`` is beat ``k`` of unit
``u``.

=========================  =====  =====  =========================================================
port                       dir    width  meaning
=========================  =====  =====  =========================================================
``core_clk``               in     1      switch clock
``core_rst_n``             in     1      asynchronous core reset
``rx_clk``, ``rx_rst_n``   in     1      receive clock and reset
``rmmi_rx_data``           in     128
``rmmi_rx_flag``           in     16
``tx_clk``, ``tx_rst_n``   in     1      transmit clock and reset
``rmmi_tx_data``           out    128
``rmmi_tx_flag``           out    16
``bw_valid``               out    1      buffer write: one line this cycle
``bw_class``               out    1
``bw_line``                out    8      line within the class
``bw_data``                out    64
``bw_link_valid``          out    1      next-unit table write this cycle
``bw_link_class``          out    1
``bw_link_unit``           out    6      unit whose successor is written
``bw_link_next``           out    6      its successor in the frame
``rq_valid``               out    16     queue head valid, one bit a queue
``rq_tag``                 out    16     toggles each time a new head is loaded
``rq_unit``                out    96     6 bits a queue: first unit of the head frame
``rq_bytes``               out    144    9 bits a queue: head frame length in bytes
``gr_valid``               in     1      grant: the head of queue ``gr_queue`` is taken
``gr_queue``               in     4
``gr_free_valid``          in     1      release: unit ``gr_free_unit`` of ``gr_free_class`` has been read
``gr_free_class``          in     1
``gr_free_unit``           in     6
``xo_valid``               in     1      crossbar beat to this output
``xo_first``               in     1      first beat of a frame
``xo_last``                in     1      last beat of a frame
``xo_class``               in     1
``xo_bytes``               in     3      valid bytes of the last beat, less one
``xo_data``                in     64
``xo_quiet``               in     1      no frame is in flight to this output and none will be granted
``cr_stage_valid``         out    1      staging space returned
``cr_stage_units``         out    4      units returned (1 to 9)
``cr_far_valid``           out    2      far-end credit added, one bit a class
``cr_far_units``           out    14     7 bits a class: units added
``cr_link_up``             out    1      link is up; the top may grant to this output
``cfg_wr_valid``           in     1      DeviceID table copy write
``cfg_wr_index``           in     7
``cfg_wr_entry``           in     4      {valid, output port}
``cfg_ready``              in     1      every entry of the copy has been written since the last core reset
``cfg_sel``                in     3      counter shown on ``st_count``
``st_count``               out    32     selected counter
``scan_clk``               in     1
``scan_en``                in     1
``test_mode``              in     1
``scan_in``                in     PSC    PSC = ``PORT_SCAN_CHAINS``
``scan_out``               out    PSC
=========================  =====  =====  =========================================================

Queue heads
~~~~~~~~~~~

A head is valid while its queue holds a committed frame that has not been
granted. When a frame is committed to an empty queue its descriptor is loaded
straight into the head register. After ``gr_valid`` names queue q, the
partition loads the next descriptor of q, or clears ``rq_valid[q]``, and
toggles ``rq_tag[q]`` on each load. The top grants queue q again only after
``rq_tag[q]`` has changed, so a head is never granted twice.

Credits at the top
~~~~~~~~~~~~~~~~~~

For each output the top keeps a far-end credit count per class and a staging
count shared by both classes (12 units after reset). A grant of a frame of
``n`` units needs ``n`` in both counts and subtracts ``n`` from both in the
same cycle. ``cr_stage_units`` and ``cr_far_units`` add to them. The
transmitter returns staging space one unit at a time, for every four beats
that leave staging and with a frame's last beat. While
``cr_link_up`` is low the output gets no grant, its far-end counts are held
at zero and its reservations are cleared. Once the frame in flight to it has
passed, the top raises ``xo_quiet``. The partition raises ``cr_link_up`` only
after ``xo_quiet`` is high, its staging FIFO is empty and the link has
restarted; on that edge the top sets the staging count to 12 units.

Registers
---------

Registers are 32 bits at byte addresses. An address not listed, or a write
whose ``wstrb`` is not ``4'hF``, gets SLVERR and changes nothing. Writes to
read-only registers are ignored with OKAY. Fields not listed read as zero.

===================  ======  ======================================================================
address              access  contents
===================  ======  ======================================================================
0x000 ID             RO      0x55535701
0x004 STATUS         RO      bit 0 READY (core out of reset and every table copy written), bits 15:8 LINK_UP of ports 7 to 0
0x008 PROBE_SEL      RW      bits 2:0 input port, bit 3 class, bits 6:4 output port; a write clears both probe maxima
0x00C PROBE_COMMIT   RO      largest commit-to-first-beat time, in core cycles, of frames of the selected queue (16 bits, holds at 65535)
0x010 PROBE_STALL    RO      largest total of cycles without a beat between the first and last beat of one frame at the selected output
0x100 + 4*n          RW      DeviceID n (0 to 127): bit 31 VALID, bits 2:0 output port
0x400 + 32*p + 4*k   RO      counter k of port p: 0 frames accepted (committed to a queue; a frame dropped for an invalid DeviceID counts only in 4), 1 CRC errors (frames failing the CRC, symbol or length check, control beats with a bad CRC, stray beats), 2 NACs sent, 3 replays, 4 frames dropped
===================  ======  ======================================================================

Counters are 32 bits and wrap. Counter 1 counts only while the link is up.
The commit-to-first-beat time counts from the ``core_clk`` edge that loads
the descriptor into the queue head (edge 0) to the edge that registers the
frame's first beat in the output partition. A frame of ``b`` beats therefore
takes ``b + PROBE_STALL`` cycles or fewer at its output.

Core-side accesses (DeviceID table, counters, PROBE_*) get SLVERR while READY
is low, that is during a core reset and until every partition's table copy
has been rewritten after it. A read that gets SLVERR returns zero data.

An access is answered a fixed number of ``cfg_clk`` cycles after the edge
that takes it, which for a write is the edge that takes the later of its
address and data. ``s_axi_bvalid`` or ``s_axi_rvalid`` rises at the
``cfg_clk`` edge that many cycles later:

======  ===============================================================================
cycles  access
======  ===============================================================================
1       ID or STATUS, read or write, and every access answered with SLVERR
1       with READY high, a read of a DeviceID or PROBE_* register or a write to a read-only register
2       with READY high, a write to a DeviceID or PROBE_SEL
7       with READY high, a read of a counter
======  ===============================================================================

=================  =====================================================================
reset              registers cleared to zero
=================  =====================================================================
``axi_rst_n``      every DeviceID entry (invalid), PROBE_SEL and both probe maxima
``core_rst_n``     PROBE_SEL, both probe maxima and every counter
=================  =====================================================================

A core reset keeps the DeviceID entries.

The slave carries out one access at a time. The write address and the
write data may come in either order or together, and the write starts once
both have been taken. Until its response has been taken, ``s_axi_arready``
stays low, as do ``s_axi_awready`` and ``s_axi_wready`` for the half already
taken. A read taken alone holds ``s_axi_awready`` and ``s_axi_wready`` low
until its data has been taken.

Where requests meet
-------------------

====================================================================  ==========================================================================
case                                                                  outcome
====================================================================  ==========================================================================
AXI read taken in the same cycle as a write or as either half of one  the write is carried out first; the read returns the written value
AXI write to a DeviceID during lookups                                a lookup in the cycle that a partition's copy is written sees the old entry; every later lookup sees the new one; every partition's copy holds the new entry from 2 ``core_clk`` cycles after ``s_axi_bvalid`` rises
two frames committed in one cycle                                     cannot happen: one partition commits at most one frame a cycle
two inputs requesting one output                                      TC1 heads before TC0; within a class round robin over inputs, starting after the last input granted in that class
one input granted to two outputs                                      cannot happen: the allocator grants an input at most one frame at a time, and not again until its reader is free
a credit-blocked round-robin choice                                   the output is reserved for that head within its class until its counts cover the frame
a TC1 head with far-end credits but not staging space                 TC0 grants to that output wait until the TC1 frame fits
release and allocation of one unit in one cycle                       the released unit is free from the next cycle
AFC or NAC due while a data frame is being sent                       it goes out in the gap right after the frame's EOF beat, ahead of the next SOF
frame arriving with no free unit in its class                         nothing more is written; the frame is checked to its end and rejected with NAC; a duplicate is never written and gets an AFC again
====================================================================  ==========================================================================
