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

================  ==================  ===============================================================
name              value               meaning
================  ==================  ===============================================================
``SEQ_BITS``      5                   sequence number width, per class
``WINDOW``        16                  unacknowledged frames per class, at most
``REPLAY_LINES``  128                 replay region of each class, in 64-bit lines
``COUNT_BITS``    8                   width of the credit count in AFC
``REPLAY_TIMEOUT`` 1024 core cycles   replay when no acknowledgement progress for this long
``AFC_REFRESH``   256 core cycles     longest time between two AFC of one class while the link is up
``INIT_HOLD``     512 core cycles     quiet time after a reset before INIT beats are sent or taken
================  ==================  ===============================================================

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
* the whole frame is in staging, so its length is known;
* its class is not replaying;
* fewer than ``WINDOW`` frames of its class are unacknowledged;
* the class's replay region has free lines for all of the frame's data beats.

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
original sequence numbers. It starts after the EOF of the frame on the line,
which is included if it belongs to the class. A NAC or timeout that arrives
during a replay restarts the replay from the oldest unacknowledged frame after
the current frame's EOF. Frames acknowledged during a replay are skipped. New
frames of a class wait until its replay has ended. The other class is not
held.

Each class has a replay timer. It runs while frames of the class are
unacknowledged, restarts on every acknowledgement that frees a frame and at
every replay start, and starts a replay when it reaches ``REPLAY_TIMEOUT``.
Each replay start raises ``ev_replay``.

Control beats
~~~~~~~~~~~~~

AFC, NAC and INIT beats are sent between frames, ahead of the next SOF, never
inside a frame. When nothing is pending the transmitter sends IDLE.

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

An AFC is sent after every commit and every duplicate, when credit has been
returned since the last AFC of the class, and at least every ``AFC_REFRESH``
cycles while the link is up. A control beat with a bad CRC is ignored and
raises ``ev_crc_error``.

Link restart
------------

INIT beats
~~~~~~~~~~

Byte 1 of an INIT beat carries two bits:

=====  ======  ==============================================================
bit    name    meaning
=====  ======  ==============================================================
0      SEEN    set once an INIT with UP clear has been received since the restart
1      UP      set only in the single INIT that an up end sends in answer
=====  ======  ==============================================================

States
~~~~~~

Each end is in one of four states. Every state but UP clears and holds the
sequence numbers, expected numbers, replay table and region, NAC state, the
credit count and the last received count. Entering HOLD or NONE discards the
staging FIFO, and beats from the crossbar are discarded while ``cr_link_up``
is low. Unacknowledged frames are lost and are not counted as replays.

=====  ==================================  =====================================================================
state  sends                               on receiving
=====  ==================================  =====================================================================
HOLD   IDLE                                every beat is discarded; after ``INIT_HOLD`` cycles go to NONE
NONE   INIT, SEEN clear, UP clear          INIT with UP clear: go to SEEN; any other beat is discarded
SEEN   INIT, SEEN set, UP clear            INIT with SEEN set, once ``cfg_ready`` is high: go to UP;
                                           any other beat is discarded
UP     frames, AFC, NAC                    INIT with SEEN clear: restart, go to NONE;
                                           INIT with SEEN set and UP clear: send one INIT with SEEN and UP set;
                                           INIT with UP set: ignored
=====  ==================================  =====================================================================

Every reset that clears link state enters HOLD: ``core_rst_n``,
``rx_rst_n``, ``tx_rst_n``, and ``link_ok`` going low for any other reason.
``INIT_HOLD`` counts from the rise of ``link_ok``. A restart caused by an INIT
with SEEN clear enters NONE directly. On entering UP the credit count of each
class is loaded and the partition raises ``cr_link_up`` once ``xo_quiet`` is
high.

Decisions
---------

The draft rules failed in the message model in three ways, and the rules
above were changed as follows.

* Losses of the last INIT beats. The draft let an end in SEEN go up on a good
  AFC, NAC or in-order SOF. Such a beat may have been sent before the far end
  restarted, so the end went up against a cleared far end and later took an
  AFC for a frame that it had never sent (counterexample ``stale-afc-up``).
  Only INIT beats end INIT now. An up end answers an INIT with SEEN set and UP
  clear with one INIT with UP set, so the far end goes up even when every
  INIT of this end was lost. Answers carry UP set, so an up end never answers
  an answer.
* Stale INIT beats after a one-sided reset. Beats that the far end sent
  before it saw this end's reset, or in reply to this end's beats from before
  the reset, let this end complete INIT at once while the far end kept its
  old sequence numbers (``stale-init-up``). After every reset an end now
  stays in HOLD, quiet and deaf, until all such beats are gone. NONE ignores
  INIT with UP set, and an up end that restarts enters NONE, so its INIT with
  SEEN clear forces the other end to restart too.
* Frames in staging across a restart. The draft kept staging through INIT. A
  frame charged against the old credits was then sent after the restart and
  overran the far end's buffer (``staged-overrun``). Staging is now discarded
  on entering HOLD or NONE.

The credit count is taken while the router is idle. This was found by
reasoning, since the message model treats a frame as one message.

The AFC and NAC range checks at the transmitter never fail in the models.
They are kept in the RTL as ignore rules and in the testbench as assertions.

Protocol models
---------------

The models are ``model/protocol/link_messages.m`` and
``model/protocol/link_tx_pipeline.m``. ``make model`` runs them with Rumur
through ``model/protocol/check.sh``, outside CI.

Message model
~~~~~~~~~~~~~

The message model has two link ends, each with a transmitter and a receiver,
and one channel in each direction. A channel holds up to two messages in
order, and can lose the message at its head at any time. A corrupted data
frame arrives as a frame that fails its CRC, with any class field. A
corrupted control beat is equivalent to a lost one. Either end can take a core
reset (buffer cleared, ``cfg_ready`` low until the table is written again) or
a link reset (buffer kept) in any state. HOLD is modelled by its effect: it
ends only when the far end has taken every beat sent before the reset, and
then drops everything received. The replay timer and AFC refresh are
nondeterministic events.

Sizes are cut down. Sequence numbers have 2 bits and the window is 2, which
keeps the ratio of 5 bits to 16. TC0 has 2 units and TC1 1 unit, and every
frame is one unit. The credit count wraps at 3.

The model checks:

* the far end's buffer never receives an in-order frame with no free unit,
  and the transmitter's credit never exceeds the buffer size;
* no frame is delivered twice, none out of order, and none is lost except
  across a restart;
* no frame is acknowledged that was not delivered;
* no AFC or NAC refers to a frame that was never sent;
* from every reachable state, with losses and resets stopped, both ends can
  reach UP with all credits returned, every frame acknowledged and the
  channels empty (a Rumur liveness property).

The order checks follow two marked frames of TC0 from one end, which by data
independence covers every pair of frames.
