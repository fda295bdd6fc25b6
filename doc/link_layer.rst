Link layer
==========

The link layer of each port is ``usw_link_rx`` and ``usw_link_tx``. It carries
data frames of two traffic classes, TC0 and TC1, over RMMI. Each class has its
own sequence numbers, acknowledgements, replay region and credits, and the two
classes share only the staging FIFO and the line. The far end acknowledges
frames in order with AFC, asks for a replay with NAC, and returns buffer
credit as a cumulative count in each AFC. Both ends restart the link with
INIT beats after every reset that clears link state. The beat formats are
given in the interface document, section RMMI line format.

The rules in this chapter were checked with two Murphi models before the RTL
was written: a model of the messages between two link ends, and a cycle model
of the transmit pipeline. Their findings and the counterexamples that became
testbench cases are listed at the end of the chapter.

Constants
---------

==================  ================  ==============================================================
name                value             meaning
==================  ================  ==============================================================
``SEQ_BITS``        5                 sequence number width, per class
``WINDOW``          16                unacknowledged frames per class, at most
``REPLAY_LINES``    128               replay region of each class, in 64-bit lines
``COUNT_BITS``      8                 width of the credit count in AFC
``REPLAY_TIMEOUT``  1024 core cycles  replay when no acknowledgement progress for this long
``AFC_REFRESH``     256 core cycles   time after the last AFC of a class at which the next falls due
``INIT_HOLD``       512 core cycles   quiet time after a reset before INIT beats are sent or taken
==================  ================  ==============================================================

``INIT_HOLD`` must exceed the round trip from this end's transmit FIFO to the
far end's link layer and back through this end's receive FIFO, FIFOs full.
With FIFOs of 16 words or fewer that round trip is below 200 core cycles.

Transmitter
-----------

Frame selection
~~~~~~~~~~~~~~~

The top's allocator charges a frame's credits before its first beat enters
staging, so ``usw_link_tx`` does not count credits. Staging is one FIFO for
both classes in arrival order. Its head frame is started when all of the
following hold:

* the link is up (state UP below) and ``cr_link_up`` is high;
* its first beat is in staging;
* its class is not replaying;
* fewer than ``WINDOW`` frames of its class are unacknowledged;
* the class's replay region has free lines for all of the frame's data beats,
  or for a largest frame (36 lines) while its last beat is not yet in staging.

The frame is sent as it arrives. Once its first beat is in, the crossbar
brings one beat every core cycle up to its last, and the line takes at most
one beat a cycle, so staging never runs dry inside a frame (an assertion in
``usw_link_tx`` checks it). The length for the EOF and the replay table is
taken from the last beat. Starting on the first beat lets the next frame
follow the current one on the line without a gap, which a start on the whole
frame cannot do with 48 beats of staging: the next 288-byte frame is granted
only after 24 beats of the current one have left, and would be complete only
after the current one had ended.

A head frame that waits blocks the frames behind it, including those of the
other class. It is waiting only on acknowledgements from the far end, which do
not depend on this end's staging, so the wait ends.

The frame is given ``seq = next_seq[c]``, and ``next_seq[c]`` is incremented
modulo 32. Its data beats are written to the replay region as they are sent,
from the region's write pointer, and a per-frame table entry records the
sequence number, the first line and the length in bytes. SOF and EOF are not
stored; a replay rebuilds them from the table.

Acknowledgement and credit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``base[c]`` be the sequence number of the oldest unacknowledged frame of
class c and ``n[c]`` the number unacknowledged. An AFC of class c with a good
CRC and sequence number s acknowledges the ``(s - base + 1) mod 32`` oldest
frames when that number is at most ``n[c]``. Their table entries and replay
lines are freed in that cycle, and the freed lines can be written from the
next cycle. An AFC whose s lies outside ``base - 1`` to ``base + n - 1`` is
ignored for acknowledgement. The models show that this cannot happen while
both ends follow these rules, so the testbench flags it.

Every AFC with a good CRC also carries the far end's credit count. The
partition keeps the last count per class. The difference
``(count - last) mod 256`` is added to the top's far-end credit through
``cr_far_*``, and ``last`` takes the new count. While the link is not up,
``last`` is zero and received AFC beats are discarded.

NAC and replay
~~~~~~~~~~~~~~

A NAC of class c with a good CRC starts a replay of class c when frames of c
are unacknowledged. The NAC's expected sequence number is not used. A replay
sends every unacknowledged frame of the class again, oldest first, with the
original sequence numbers. A replay starts when its NAC or timeout is taken,
even while it waits behind the other class's replay. Between frames a due
control beat goes first (Control beats), then the next frame of a running
replay (TC1 ahead of TC0), then a new frame, so new frames of both classes
wait while either class replays, and a TC0 replay waits while a TC1 replay
runs. A NAC or timeout that arrives during a replay restarts the replay from
the oldest unacknowledged frame after the current frame's EOF. Frames
acknowledged during a replay are skipped.

Each class has a replay timer. It runs while frames of the class are
unacknowledged, restarts on every acknowledgement that frees a frame and at
every replay start, and starts a replay when it reaches ``REPLAY_TIMEOUT``.
Each replay start, a restart included, raises ``ev_replay``, once for each
class, so replays of both classes that start in one cycle raise counter 3 by
two.

Control beats
~~~~~~~~~~~~~

AFC, NAC and INIT beats are sent between frames, never inside a frame. In
each gap between frames the transmitter sends every control beat that is
pending before the next SOF, each kind at most once, in this order: NAC (TC1
ahead of TC0), the INIT answer, AFC (TC1 ahead of TC0). A kind that falls due
again after it has been sent in that gap waits for the next gap, unless
nothing else is ready to go, so an idle line sends control beats freely. An
AFC that falls due during a frame therefore leaves in the gap right after it,
and neither class's AFC is passed over by the other's. When nothing is pending
the transmitter sends IDLE.

A frame on the line when the link leaves UP is cut short, and INIT or IDLE
follows at once.

Receiver
--------

Frame checks
~~~~~~~~~~~~

The receiver keeps ``expected[c]`` for each class. At an SOF it compares the
frame's sequence number s with ``expected[c]`` of the class in the SOF and
passes the frame to the router only when they are equal. Every frame is
checked to its EOF (CRC, symbols, length of 1 to 288 bytes agreeing with the
beats) whether it is passed or not. The outcome is taken at the EOF:

================================================  =========================================================
frame                                             action
================================================  =========================================================
good, ``s = expected``, committed by the router   ``expected += 1``, NAC re-armed, AFC sent
good, ``s = expected``, no free unit              nothing written, not committed, NAC, not advanced
good, ``(expected - s) mod 32`` in 1 to 16        duplicate: discarded, AFC sent again
good, any other s                                 out of order: discarded, NAC
CRC, symbol or length failure                     discarded, NAC for the class in its SOF, ``ev_crc_error``
================================================  =========================================================

A frame whose EOF never comes, as when the far end resets in the middle of
one, fails where the first of these arrives: a control beat other than EOF
(IDLE included), an SOF, a beat with a bad flag pattern or a 37th data beat.
The frame is discarded there, with a NAC for its class and ``ev_crc_error``.
An AFC, NAC or INIT beat there is still acted on, and a frame begun by such an
SOF is discarded.

A frame dropped by the router for an invalid DeviceID counts as committed.
NAC is sent at most once per class until a frame of the class is committed,
because the transmitter replays everything unacknowledged on the first NAC.
A lost NAC is covered by the replay timer. A frame with a corrupted SOF may
name the wrong class, so it starts a needless replay of that class. The frame
of the right class is recovered by the next out-of-order NAC or by the timer.

A duplicate is never passed to the router, so a full buffer does not change
its handling. A frame that finds no free unit of its class has already had its
earlier beats written. The router frees them without credit and returns
``rt_stored = 0``. The models show that an in-order frame always finds space
while both ends count credits as below, so this case is a safety net only.

AFC and the credit count
~~~~~~~~~~~~~~~~~~~~~~~~

An AFC of class c carries ``expected[c] - 1`` and the class's credit count.
When the link comes up, the count is set to the free units of the class (from
``rt_free_units``). It then grows by every unit returned as credit
(``rt_credit_*``) and wraps at 256. Units of discarded frames are freed
without credit. The count is taken when the router is idle, because the units
of a frame in progress at that moment would otherwise be freed without credit
and lost for good.

An AFC falls due after every commit and every duplicate, and when credit has
been returned since the last AFC of the class. While the link is up, an AFC
of a class also falls due ``AFC_REFRESH`` cycles after the last one. Each
leaves at the next gap between frames. A control beat with a bad CRC is
ignored and raises ``ev_crc_error``.

Link restart
------------

INIT beats
~~~~~~~~~~

Byte 1 of an INIT beat carries two bits:

=====  ======  ==============================================================
bit    name    meaning
=====  ======  ==============================================================
0      SEEN    set once an INIT has been received since the restart
1      UP      set only in the single INIT that an up end sends in answer
=====  ======  ==============================================================

States
~~~~~~

Each end is in one of four states. Every state but UP clears and holds the
sequence numbers, expected numbers, replay table and region, NAC state, the
credit count and the last received count. Leaving UP or entering HOLD discards
the staging FIFO, and beats from the crossbar are discarded while ``cr_link_up``
is low. Unacknowledged frames are lost and are not counted as replays.

=====  ==================================  =====================================================================
state  sends                               on receiving
=====  ==================================  =====================================================================
HOLD   IDLE                                every beat is discarded; after ``INIT_HOLD`` cycles go to NONE
NONE   INIT, SEEN clear, UP clear          INIT with UP clear: go to SEEN; any other beat is discarded
SEEN   INIT, SEEN set, UP clear            INIT with SEEN set, once ``cfg_ready`` is high: go to UP;
                                           any other beat is discarded
UP     frames, AFC, NAC                    INIT with SEEN clear: restart, go to NONE;
                                           INIT with SEEN set and UP clear: send an INIT with SEEN and UP set
                                           after it; INITs that arrive before that answer leaves share it;
                                           INIT with UP set: ignored
=====  ==================================  =====================================================================

Every reset that clears link state enters HOLD: ``core_rst_n``,
``rx_rst_n``, ``tx_rst_n``, and ``link_ok`` going low for any other reason.
``INIT_HOLD`` counts from the rise of ``link_ok``. A restart caused by an INIT
with SEEN clear goes to NONE at once, without HOLD. On
entering UP the credit count of each class is loaded, and the partition
raises ``cr_link_up`` once ``xo_quiet`` is high.

Decisions
---------

The message model was first run with the draft rules, and each failure was
fixed and run again. The changes against the draft are these.

* HOLD after every reset. With the draft, an end that took a one-sided reset
  could complete INIT at once on INIT beats with SEEN set that the far end had
  sent before it saw the reset. The far end, meanwhile, had gone up on beats
  sent before the reset and kept its sequence numbers, so an AFC later
  acknowledged a frame never sent (``stale-init-up``). Without HOLD, a frame
  the far end sent before it saw the reset was taken after the restart as
  frame 0 (``hold-stale-frame``). HOLD lasts until every beat sent before the
  reset has been taken and every reply to such beats has been dropped.
* Only INIT ends INIT. The draft's proposal for lost INIT beats (a good AFC,
  NAC or in-order SOF in SEEN counts as INIT with SEEN set) was tried first.
  Such a beat may be older than the far end's restart, and the end went up
  against a far end that had cleared its state (``stale-afc-up``).
* The INIT answer. An end can pass from NONE through SEEN to UP on two
  received INIT beats before it has sent a single INIT with SEEN set, and its
  INIT beats can be lost. The far end then waits in SEEN for ever, even with
  no further loss (``silent-up``). An up end therefore sends an INIT with SEEN
  and UP set after every INIT with SEEN set and UP clear, and INITs that
  arrive before that answer leaves share it. The answer is never answered, so
  the exchange ends when the far end goes up.
* Staging is discarded on leaving UP. A frame charged against the old
  credits was otherwise sent after the restart and overran the far end's
  buffer (``staged-overrun``).
* A replay that has no unacknowledged frame left ends at once. The pipeline
  model reached a NAC followed in the same cycle by an AFC that acknowledged
  everything, and the replay pointer then named an empty table entry
  (``empty-replay``).

Two further changes stand in the receiver, though the models found them
unnecessary: it restarts from UP into NONE, and in NONE it ignores an INIT
with UP set. The draft's
restart into SEEN and its NONE that takes any INIT also ran without error in
the message model, because no INIT with UP set reaches NONE once HOLD is in
place.

The credit count is taken while the router is idle. This was found by
reasoning, since the message model treats a frame as one message. The AFC
and NAC range checks at the transmitter never fail in the models. They stay
in the RTL as ignore rules and in the testbench as assertions.

Protocol models
---------------

The models are in ``model/protocol``. ``make model`` runs ``check.sh``, which
generates each configuration with Rumur and runs it on 4 threads, outside CI.
It fails when a model reports an error or does not finish in 300 s.
``check.sh --fault`` runs the message model with duplicates delivered instead
of discarded, and must fail.

Message model
~~~~~~~~~~~~~

``link_messages.m`` has two link ends, each with a transmitter and a
receiver, and one channel in each direction. A channel holds up to two
messages in order and can lose the message at its head at any time. A
corrupted data frame arrives as a frame that fails its CRC, with any class
field. A corrupted control beat is treated as lost. Either end can take a
core reset (buffer cleared, ``cfg_ready`` low until the table is written
again) or a link reset (buffer kept) in any state. HOLD is modelled by its
effect: it ends only when the far end has taken every beat sent before the
reset, and then drops everything received. The replay timer and the AFC
refresh are nondeterministic events.

The model checks that:

* an in-order frame always finds a free unit, and the transmitter's credit
  never exceeds the buffer;
* no frame is delivered twice or out of order, and none is lost except across
  a restart;
* no frame is acknowledged that was not delivered;
* no AFC or NAC names a frame that was never sent;
* from every reachable state, once losses, corruption and resets stop, both
  ends can reach UP with all credit returned, every frame acknowledged and
  the channels empty (a Rumur liveness property).

The order checks follow two marked TC0 frames of one end, which by data
independence stands for every pair of frames.

Pipeline model
~~~~~~~~~~~~~~

``link_tx_pipeline.m`` steps ``usw_link_tx`` one core cycle at a time: the
staging FIFO, the head selection with its window and replay-space checks, the
per-class replay table (sequence number, first line, length) with its head
and count, the write pointer and free lines of each region, the replay
pointer, and control beats between frames. Each cycle the far end may
acknowledge one or two frames whose EOF has been sent, a class may get a NAC
or a timeout, a frame may arrive in staging and a control beat may be
requested, all taking effect at the end of the cycle. Between frames the
order is a pending control beat, then a replay (TC1 first), then a new frame.
No other stall or bypass is modelled.

The model checks that no line of an unacknowledged frame is written, that a
replay reads only its own frame's lines, that a replay sends exactly the
unacknowledged frames in order and misses none, that sequence numbers follow
the frame order, that the free-line count matches the table, and that the
pipeline can always drain (liveness, in the one-class configuration).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Sizes are cut down so that each model runs in under five minutes. Sequence
numbers have 2 bits and the window is 2, which keeps the ratio of 5 bits to
16. Every frame in the message model is one unit. TC0 has 2 units and TC1 1
unit, the credit count wraps at 3, and staging holds one frame. The pipeline
model has regions of 3 lines, TC0 frames of 1 or 2 lines, TC1 frames of 1
line and a staging FIFO of one frame.

Only one end sends data frames and only the other sends AFC and NAC. The two
directions share nothing but the link state and the line, and the model is
symmetric in its ends. The two-class message configuration has 1 unit per
class and channels of one message, and runs without the liveness property.
The two-class pipeline configuration also runs without it. Liveness of both
models is checked in their one-class configurations.

Timers are events. ``REPLAY_TIMEOUT``, ``AFC_REFRESH`` and ``INIT_HOLD`` are
not checked for their values, only for what their expiry does. ``INIT_HOLD``
is assumed to cover the round trip, which the testbench must measure. A
frame is one message in the message model, so faults inside a frame (symbol
errors, length, a frame cut at 36 beats), the router's handshake and the
credit count taken during a frame in progress are not covered there. The
pipeline model has no line-side back-pressure from the transmit FIFO and no
SOF and EOF contents beyond the sequence number. It has one kind of control
beat, so the order of the control kinds within a gap is not checked there.

Counterexamples and testbench cases
-----------------------------------

Each counterexample came from a variant of the message model, listed under
Model runs, except ``empty-replay``, which the pipeline model found. Each
becomes a directed case of the top-level testbench. Only the
duplicate variant is kept, as ``check.sh --fault``. The testbench plays the far end at
the RMMI ports of one port, and "the port" below is the switch.

======================  =====================================================================================
name                    testbench case
======================  =====================================================================================
``stale-init-up``       With the link up, pulse ``core_rst_n`` (then again with ``p<N>_rx_rst_n``) while
                        sending INIT with SEEN set without a break, through the reset and for
                        ``INIT_HOLD`` cycles after it. The port must send only IDLE for ``INIT_HOLD`` cycles,
                        then INIT with SEEN clear, and must not go up (STATUS LINK_UP, ``cr_link_up``)
                        until it has sent INIT with SEEN set and received one after that.
``hold-stale-frame``    Pulse ``p<N>_rx_rst_n``. In the first ``INIT_HOLD`` cycles after release, send a good
                        TC0 frame with sequence number 0 and an AFC, then complete INIT. The frame must not
                        be delivered or acknowledged, and the frames counter must not move.
``stale-afc-up``        Restart the link with INIT with SEEN clear. Once the port sends INIT with SEEN set,
                        send a good AFC, a good NAC and a good TC0 frame with sequence number 0, but no INIT.
                        The port must stay in INIT and discard all three. Then send INIT with SEEN set and
                        check that the port goes up and its first frames start at sequence number 0.
``silent-up``           Send INIT with SEEN clear and INIT with SEEN set back to back, and drop every INIT
                        that the port sends. Then send only INIT with SEEN set and UP clear. The port must go
                        up and send an INIT with SEEN and UP set after each such INIT, ahead of its next
                        SOF, one for all those that arrive before it leaves. An INIT with UP set sent to the
                        port must get no answer.
``staged-overrun``      Block the far end's AFC so that a TC0 frame waits in the port's staging, then restart
                        the link with INIT with SEEN clear. After the restart the port must not send that
                        frame, must raise ``cr_link_up`` only after ``xo_quiet``, and must never send more
                        units of a class than the first AFC's credit count allows.
``empty-replay``        Send a NAC of TC0 and, in the next beat, an AFC that acknowledges every frame of TC0.
                        The port must send no replayed frame and must resume new TC0 frames.
``duplicate-deliver``   Send a TC0 frame, take its AFC, and send it again with the same sequence number,
                        once with the TC0 buffer free and once with it full (output held). The copy must not
                        be delivered and must be answered with an AFC carrying the same sequence number, and
                        no NAC. This is the case that ``check.sh --fault`` breaks.
======================  =====================================================================================

One more case covers a rule that the models show is never needed while both
ends count credits: ignore the port's credit count and send an in-order TC0
frame when no TC0 unit is free. Nothing may be committed, the port must send
one NAC and keep its expected number, and the frame sent again once a unit is
free must be accepted.

Model runs
----------

Run by ``check.sh`` on 4 threads:

===============================  ==========  =========  =========================================
configuration                    states      time       result
===============================  ==========  =========  =========================================
message model, TC0               4,833,806   122 s      no error, liveness holds
message model, two classes       4,645,778   26 s       no error (no liveness)
pipeline model, TC0              9,000       1 s        no error, liveness holds
pipeline model, two classes      1,696,896   156 s      no error (no liveness)
message model, ``--fault``       2,135       0 s        frame delivered twice
===============================  ==========  =========  =========================================

The variants that produced the counterexamples, on the TC0 configuration.
The draft rows replace the INIT rules whole. The other rows were run while a
restart from UP entered NONE, and the last two rows led back to the draft's
SEEN.

=======================================  ====================================================  =========
variant                                  first error                                           states
=======================================  ====================================================  =========
draft INIT, with the AFC proposal        AFC acknowledges a frame never sent                   10,282
draft INIT                               AFC acknowledges a frame never sent                   49,791
no HOLD                                  AFC acknowledges a frame never sent                   58,374
no INIT answer                           liveness violated                                     4,751,148
staging kept through a restart           credit above buffer size                              13,912
restart from UP enters NONE              no error                                              4,902,878
NONE ignores INIT with UP set            no error                                              4,902,878
=======================================  ====================================================  =========
