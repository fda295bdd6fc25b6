Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below comes with the case that shows
it. A second reading of the plan later added cases S1 to S5. The column
"covered by" names the testbench run (``+test=NAME`` of the top-level bench),
the protocol model or the flow run that exercises the case.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - one 288-byte TC0 frame (9 units) to an idle output whose 32-beat staging returns at most 8 units is never granted, so its queue and then its input stall
     - serious
     - staging holds one maximum frame plus the credit loop's drain, 48 beats; the allocator keeps a staging count per output, shared by both classes, beside the far-end credits
     - bench ``review``: one 288-byte frame through an idle switch; back-to-back 288-byte frames from two inputs to one output with a NAC replay there
   * - R2
     - alternating 1-unit frames to a blocked output and 7-unit frames to a free one leave no 9-unit run free for a 288-byte frame
     - serious
     - 32-byte units from a free list per class, chained through a next-unit table beside the buffer; the descriptor holds the first unit
     - bench ``review``: that exact sequence, every frame delivered byte for byte with no NAC
   * - R3
     - a 100-byte frame read as 4 whole units sends 28 stale bytes
     - serious
     - descriptor and ``rq_*`` carry the length in bytes; the reader reads exactly the beats needed; the last beat carries its valid-byte count
     - bench ``lengths``: every length 1 to 288 through each output
   * - R4
     - input 0's 9-unit head starves while inputs 1 to 4 keep output 5 TC0 busy with 1-unit frames
     - serious
     - an output whose round-robin choice is blocked only by credits is reserved for it within its class
     - bench ``review``: the hotspot, with a bound on every head's wait
   * - R5
     - with the divider held by ``axi_rst_n``, ``cfg_clk`` stops, the register block's synchronous reset never acts, and ``bvalid`` is unknown after release
     - serious
     - ``cfg_clk`` runs through every reset but power-up, ``axi_rst_n`` is synchronized and stretched over two ``cfg_clk`` edges, and write responses wait for the core stage; the handshake outputs are gated by the ``core_clk`` copy of the reset, so they are low at power-up before ``cfg_clk`` runs
     - bench ``resets``: ``axi_rst_n`` alone mid-write, then a read in the first cycle; the four-state reset check: every control output known after power-up
   * - R6
     - ``rx_rst_n`` alone drops the write pointer while the core side runs, which then reads stale words
     - serious
     - each FIFO is reset as a unit, pointers held at zero until both sides are out of reset and a handshake has completed
     - bench ``resets``: each reset alone at its minimum length at every pointer value
   * - R7
     - a first synthesis above about 40,800 cells per partition would pick W = 32 and double the frame time
     - serious
     - W stays 64; it goes lower only if a level exceeds what the sign-off machine fits
     - first synthesis at W = 64 with its counts; bench ``workload`` frame_cycles
   * - R8
     - about 1,920 macro inputs need two hold buffers each at FF, about 280 um2 against a 7% budget of about 326 um2
     - serious
     - write masks tied; macro inputs launched from SRAM-flavour flops beside the pins; hold-buffer area budgeted by source
     - top trial with one port's macro group, and the hold-buffer script at both levels
   * - R9
     - a queue append ahead of the boundary register adds one or two cycles, 9 to 10 against 10
     - serious
     - commit loads an empty queue's head register at the boundary, so edge 0 is the commit
     - bench ``latency``: commit_cycles
   * - R10
     - partitions flush on the die edge leave no room for the top's 2,336 RMMI port buffers
     - serious
     - a strip of top rows about 5 um deep along each partition's outward edge
     - top floorplan script; sign-off electrical check at the top
   * - R11
     - one feed point per bump read 2.7% of drop against the top's 1.4%
     - serious
     - power estimate of 150 to 200 mW; bumps on a 40 um pitch fed across their 16 um pads
     - sign-off ir at both levels
   * - R12
     - the locked cell ceilings are twice the planned counts
     - minor
     - none: the ceiling bounds the synthesized count; the plan keeps 34,000 and 36,000 and the floorplan follows measured area
     - README counts against the plan
   * - R13
     - the partition's limits carry no RMMI budgets
     - minor
     - none: the partition's own configuration carries the same numbers against its pins
     - partition constraints

Minor points taken into the plan: replay regions per class; the sequence
window as well as replay space holds back new frames; a frame with an unknown
DeviceID frees its units and returns credit; AFC and NAC go ahead of data;
the ``cfg_clk`` to ``core_clk`` transfers have their own hold budget;
channels of 10 um.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - a replayed frame arrives while its class has no free unit; popping an empty free list overwrites committed frames
     - serious
     - with no free unit, nothing more of the frame is written and it is marked uncommittable but still checked; a duplicate is discarded and acknowledged again, other failures get a NAC; only units actually taken are freed; frames over 288 bytes are rejected
     - bench ``review``: a duplicate into a full TC1 buffer
   * - S2
     - ``p3_tx_rst_n`` alone in the middle of a 288-byte frame loses its 9 staging units at the top and hangs output 3
     - serious
     - a per-port link handshake with the top (``cr_link_up``, ``xo_quiet``): no grants while the link is down, the frame in flight completes at the top, far-end counts and reservations cleared, staging count reset when the link comes up
     - bench ``review``: PHY-side reset mid-frame, then full-rate traffic to that port
   * - S3
     - short TC0 frames keep the shared staging space below a 288-byte TC1 frame's 9 units
     - serious
     - a TC1 head with far-end credits but not staging space holds back TC0 grants to that output until it fits
     - bench ``review``: TC0 hammer with a waiting TC1 frame, with a bound on its wait
   * - S4
     - a core reset at one end leaves the far end sending sequence number 18 while this end expects 0, and every frame is NACed
     - serious
     - INIT restart after every reset that clears link state; both ends clear sequence, credit and replay state before data
     - link message model; bench ``review``: one-sided restart
   * - S5
     - a core reset loses DeviceID writes that were acknowledged
     - serious
     - master table in the register block, reset only by ``axi_rst_n``; after a core reset every copy is rewritten before frames are routed, with SLVERR until then
     - bench ``resets``: table writes, then ``core_rst_n`` alone
