Testbench, coverage and mutants
===============================

The top-level testbench runs eleven runs in Verilator as sign-off builds it.
This record covers the runs of 2026-12-24 and 2026-12-25 from commit 19a5c1d
onwards.

Bench speed
-----------

Every narrow per-entry register (the DeviceID table, the descriptor store,
the next-unit tables and the replay frame table) had a clock gate of its
own, about 4,800 gated clocks in all, and Verilator spent most of its time
evaluating their triggers (64% of samples in its active-region functions).
One gate now serves eight entries, each with its own enable. The registers
run went from 22.2 s to 3.0 s with the same result. The bench then drove
receive data at the clock edge on ports 1 to 7 and waited less, which took
17.8% off the instructions of the nine runs.

.. list-table::
   :header-rows: 1

   * - bench
     - nine runs, sign-off
     - eleven runs, wall clock
   * - before (a10bff0)
     - about 150 s
     - not built
   * - after 2f8398b
     - about 30 s (CPU)
     - not built
   * - after db768f8
     - see the last sign-off run
     - 44.7 s under a load of 9

Results
-------

From commit 5b5c6d7 the transmitter starts a frame on its first staged
beat, and the frame's length is taken once its last beat is staged. Every
run passes. The workload run prints ``FIGURE frame_cycles 36`` and
``FIGURE line_share_pct 89.1`` against the 88.6% floor of a busy line, and
its lowest output carries 86.6% of its line in frame data. Before the
change the outputs carried 79.0%, because the transmitter started only
whole frames and 48 beats of staging could not take the next 288-byte
frame while the current one drained.

The sign-off run at commit 53ad931 (``signoff run signoff/usw_top.toml
--only lock,design,bench,coverage,mutants``) passed all five checks:

.. code-block:: text

   PASS  bench        31 of 31 items passed, 337 s
         note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 791 s
   figures: bench_line_share_pct=89.1 bench_frame_cycles=36 bench_commit_cycles=9

The 46 s were measured while two layout runs shared the machine. The
partition's run of the same five checks passed bench, coverage and mutants
too. That run left seven survivors. The table below gives the state of each
in the last run of the five checks (see Replay lookup on port 6), in which
six survive.

From commit 7730d16 the bench is built with the RTL's assertions, which
were not evaluated before, and all eleven runs pass with them. To see the
assertions act, the AXI handshake gate was loaded on ``~cfg_phase |
divider_held`` in a copy of the RTL: the resets runs then failed on
``a_outputs_held_on_cfg_edge``.

Before the floor was added (bench of 8874bf7), coverage passed at the top
(3 of 3 items) and mutants caught 20 of 30 over all modules (85% needed) and
passed in control logic. The replays and full_buffers runs were written for
the survivors and measured on a copy of the repository with that bench:

.. code-block:: text

   PASS  mutants      2 of 2 items passed

=====================================================  ===========================================
survivor                                               result
=====================================================  ===========================================
router frame_mask bit 43, port 0                       caught by full_buffers (discard into a full buffer)
link_tx mode bit 2 in REPLAY_START, port 2             caught by replays
replay RAM write enable lost, port 1                   caught by replays
replay table class select, port 1                      caught by replays
receive FIFO full flag, port 6                         caught by full_buffers (test-mode phase)
clock mux test clock stuck, port 5                     caught by full_buffers (test-mode phase)
replay table entry select, port 0 (control)            caught by replays
descriptor bytes select, port 3 (control)              caught by replays
reload_advance stuck at 1                              survives: only a table write at reload count
                                                       128 to 255 shows it, and writes get SLVERR then
clock gate clock inverted, port 2 queue head           survives: a half-cycle shift, for timing analysis
st_count constant bit 22, port 1                       survives: shows only for counter index 5 to 7,
                                                       which answer SLVERR
stretch_tail reset constant                            caught by resets_sweep
hold_count HOLD match (control)                        survives: HOLD is entered only with the count cleared
rt_stored reset value (control)                        survives: read only with rt_done, loaded with it
group_first reset value (control)                      survives: read only with group_any, loaded with it
lookup_valid BETWEEN match, port 6 (control)           caught by replays (lookup sweep, ``port 6:
                                                       unexpected frame TC0 of 8 bytes``)
=====================================================  ===========================================

Partition survivors
-------------------

The partition's own sign-off list first lacked the replays and full_buffers
runs, and its whole sign-off at c28f250 passed mutants with 26 of 30 caught
over all modules and 16 of 20 in control logic, leaving six survivors. The
bench then got three checks: the registers run sends frames from every
input to every DeviceID, once with the table as written and once with every
entry valid and its port inverted; full_buffers measures the spacing of the
idle AFC refresh in core cycles and again in test mode, where it must count
scan_clk cycles; and replays ends with a phase in which NACs of TC1 arrive
during TC0 replays that begin with a long frame. Each mutant was applied by
hand to a copy of the RTL, and each new check was seen to fail on it.

=====================================================  ===========================================
survivor (partition)                                   result
=====================================================  ===========================================
DeviceID entry 121 value bit 1 stuck at 1              caught by registers (``port 2: unexpected frame``)
core clock mux select stuck at functional clock        caught by full_buffers (``AFC of TC0 39 scan_clk
                                                       cycles apart in test mode, 258 core cycles``)
replay lookup register loaded every cycle              caught by replays (``nonzero pad byte 12 in a
                                                       frame of 12 bytes``)
length queue clear, write address bit 2                survives: leaves one entry uncleared, and every
                                                       reader is gated by length_valid, whose count
                                                       covers only entries written since the clear
parser in_is_eof reset value                           survives: a false EOF right after the link reset
                                                       only raises a stray-EOF error, which counts only
                                                       while the link is up, and the link holds for 512
                                                       cycles after that reset
rst dropped from the transmitter's rst or link-down    survives: rst clears the link state at the first
                                                       edge, so link-down resets the same registers one
                                                       edge later, while only control beats are sent
=====================================================  ===========================================

With these checks the partition's mutants caught 29 of 30 over all modules
(96.7%) and 18 of 20 in control logic, and the top's 27 of 30 and 16 of
20, the same as before, in runs of ``signoff run --only
lock,design,bench,coverage,mutants`` on each level. The top's survivor on
port 6's replay lookup is the partition's third survivor above, and the
new replays phase did not reach it there. The bench took 62 s at the
partition and 53 s at the top in those runs, under a load of over 20. The
registers and replays runs simulate 9.4 us each, against 6.3 and 6.7 us
before.

Replay lookup on port 6
-----------------------

Mutant 103 holds the BETWEEN case match at 1 in the logic of the replay
table's ``lookup_valid`` in ``u_port6``, so the lookup register is loaded
again while a replay's SOF waits for the line. It shows only where a TC1
replay becomes live in the core cycle before such a wait, because the
register then takes the TC1 entry for the waiting TC0 frame. The waits keep
step with ``tx_clk``, and a NAC lands in the core cycle that ``rx_clk`` gives
it, so the phase between the two clocks, which a run keeps, decides whether
a NAC can ever hit. A copy of the bench with a monitor bound into
``usw_link_tx`` counted these loads with seed 1. It found 4, 7, 4, 8 and 1
on ports 0, 1, 2, 4 and 5, and none on ports 3, 6 and 7.

The replays run now ends with a sweep on port 6, fed from input 1. One TC1
frame of 8 bytes is held unacknowledged. Each of 16 rounds moves port 6's
``rx_clk`` on by a sixteenth of a period and sends a 288-byte TC0 frame and
14 frames of 1 to 7 bytes. The far end refuses the long frame and sends its
NAC 48 beats later, once the switch has sent every frame. Seven TC1 NACs
follow, 24 beats after it and then every 11 beats. The TC0 frames of one
beat make every second SOF of the replay wait, and the TC1 frame's length
makes a lookup of the wrong class show as a frame of the wrong length. The
phase step is taken in low phases stretched by a tenth of the period at
most, so the duty cycle stays within the 40% to 60% that the receive
registers need. The far end counts a TC1 replay that starts right behind a
replayed TC0 frame whose replay has more frames to go, and the run fails
unless every round sees one. With seed 1, port 6 saw 96 in 16 of 16 rounds.
A copy that sent no TC1 NACs failed that check (``in only 0 of 16 clock
steps``).

The monitor counted these loads of a wrong entry while an SOF waits, over
the whole replays run. The last row comes from a copy of the bench with the
sweep alone, moved to each output in turn and fed from the input three
ports on (input 1 for port 6), which gives 32 pairs of clock phases.

===================================================  =========  ===================
bench, seed                                          output     loads
===================================================  =========  ===================
before (bench of 0aca983), seed 1                    port 6     0
after, seed 1                                        port 6     15
after, seeds 1 to 16                                 port 6     7 to 17
sweep on each output, seeds 1 to 4                   each       5 to 16, 360 in all
===================================================  =========  ===================

The mutant was applied by hand to a copy of the RTL outside the
repository, with the lookup register loaded in every cycle in port 6 alone.
The bench was also built, as sign-off builds it, against the mutated
netlist that an earlier sign-off run of the top made from the same RTL
(assertions aside), and run with ``+signoff_mutant=103``.

=========================================  ==========================================================
design and simulator                       replays run
=========================================  ==========================================================
RTL, Verilator (``make bench``)            passes, 16885.2 ns, and so do the other ten runs
RTL, four-state simulator                  passes, 16839.3 ns
hand mutant, Verilator                     fails at 11540.1 ns, ``port 6: unexpected frame TC0 of
                                           8 bytes``
hand mutant, four-state simulator          fails at 11972.3 ns with the same message, 149 errors
sign-off mutant 103, Verilator             fails at 11540.1 ns with the same message
sign-off netlist, no mutant, Verilator     passes, 16885.2 ns
=========================================  ==========================================================

The sweep adds 7.5 us to the replays run, which simulates 16.9 us. Builds of
the bench before and after with Verilator's C++ at -O1, run side by side
under a load of 12 to 15, took 4.2 s and 7.6 s for the replays run, and
43.7 s and 47.7 s for the eleven runs. The other ten runs end at the same
simulated times as before.

The run ``signoff run signoff/usw_top.toml --only
lock,design,bench,coverage,mutants`` was made on HEAD e655324 with the
working tree's ``tb/usw_tb.sv``, ``tb/usw_tb_cases.svh`` and
``tb/usw_tb_pkg.sv`` (this change). The tree also held edits of others in
``doc/integration.rst``, ``doc/interface.rst``, ``doc/specification.rst``,
``flow/settings/usw_top.tcl`` and ``runs/signoff.csv``, and the new files
``doc/handoff_tables.rst``, ``runs/port_closure.rst`` and
``runs/top_closure.rst``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  bench        31 of 31 items passed, 1101 s
         note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1117 s
   PASS  mutants      2 of 2 items passed, 2862 s
   figures: bench_line_share_pct=89.1 bench_frame_cycles=36 bench_commit_cycles=9

=======================================  ==============  ==============
top mutants                              run above       this run
=======================================  ==============  ==============
over all modules                         27 of 30        27 of 30 (90%)
in control logic                         16 of 20        17 of 20 (85%)
survivors                                7               6
=======================================  ==============  ==============

Mutant 103 is now caught by the replays run. The survivors are numbers 12,
15 and 18 over all modules and 96, 97 and 101 in control logic, the six
marked as surviving in the table above. In that run
the replays run took 12.5 s of the bench's 56 s, under a load of about 15.
The partition's sign-off was not run again with this bench, nor was gatesim
at either level. The sweep runs on port 6 alone, so a mutant of the lookup
drawn on port 3 or 7 would still rest on the random phases of the replays
run, which did not reach it there with seed 1.

The survivors' equivalence is a reading of the RTL, not a proof: sign-off
did not try them, since the design is too large for its analysis.

Release 1.3
-----------

The link layer's mends came with three new checks in the bench: the run
``control_beats``, length failures in ``errors`` and a replay-count sweep at
the end of ``replays`` (12 runs in all, sign-off's most). Each failed on the
RTL of commit 1526cde and passes on the mended RTL; the runs' texts are in
the commit messages of b9c54e9 and bb60ae2. Release 1.3's sign-offs
(``release_1_3.rst``) gave:

=======================================  ==================  ==================
check                                    usw_port            usw_top
=======================================  ==================  ==================
bench                                    18 of 18            32 of 32 [1]_
line / branch coverage                   99.8% / 99.3%       99.6% / 98.6%
mutants over all modules                 30 of 30 (100%)     28 of 30 (93.3%)
mutants in control logic                 18 of 20 (90%)      17 of 20 (85%)
bench time in the sign-off run           50.0 s              47.5 s
=======================================  ==================  ==================

.. [1] as the top's sign-off counts its items.

Survivors, as sign-off names them, with a reading of the RTL (no proof and
no new test this time):

* partition 92, ``usw_link_parser.sv`` line 52: a reset constant of the
  input register's decode inverted; the decode is written again on the
  first clock edge after reset, before any beat is valid.
* partition 105, ``usw_link_tx.sv`` line 469: the reset term of the
  sequence state stuck at 0; the same registers clear while the link is not
  up, which holds through every reset.
* top 13 (``reload_advance`` stuck at 1), 16 (a clock-gate input inverted in
  port 2's replay table), 96 (the HOLD case of port 5's receiver), 97 and
  101 (reset constants in port 0's and port 6's router): 96, 97 and 101 are
  the survivors of release 1.2's run above; 13 and 16 are new draws.

Release 1.4
-----------

Release 1.4 keeps release 1.3's RTL and testbench. Its sign-offs, in the
``make signoff`` run of ``release_1_4.rst``, gave the same bench, coverage
and mutant results as release 1.3's table above (bench 18 of 18 and 32 of
32; line and branch coverage 99.8% / 99.3% and 99.6% / 98.6%; mutants 30 of
30 and 28 of 30, in control logic 18 of 20 and 17 of 20), with the same
survivors: partition 92 and 105, top 13, 16, 96, 97 and 101. The bench runs
took 58 s and 61 s in all inside those sign-offs, which shared the machine
with other runs, and sign-off's bench check passed at both levels. None
of the survivors has a new test yet.
