Testbench, coverage and mutants
===============================

The top-level testbench runs eleven runs in Verilator as sign-off builds it.
This record covers the runs of 2026-12-24 from commit 19a5c1d onwards.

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
too. The seven survivors are those of the table below that are marked as
surviving, at the same lines.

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
stretch_tail reset constant                            survives: the reset window stays over two cfg_clk
                                                       edges, which is all the specification asks
hold_count HOLD match (control)                        survives: HOLD is entered only with the count cleared
rt_stored reset value (control)                        survives: read only with rt_done, loaded with it
group_first reset value (control)                      survives: read only with group_any, loaded with it
lookup_valid BETWEEN match, port 6 (control)           survives: needs a class-1 NAC while a class-0
                                                       replay waits for the line; seed 1 does not reach it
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
port 6's replay lookup is the partition's third survivor above. The new
replays phase reaches it on ports 0 to 5 with seed 1, but not on port 6,
where the fixed phase between its receive and transmit clocks gave no hit
in a copy of the bench that counted them. The bench took 62 s at the
partition and 53 s at the top in those runs, under a load of over 20; the
registers and replays runs simulate 9.4 us each, against 6.3 and 6.7 us
before.

The survivors' equivalence is a reading of the RTL, not a proof: sign-off
did not try them, since the design is too large for its analysis.
