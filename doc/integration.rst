Integration notes
=================

These notes are for the chip team that places Oudh-SW on the bridge chip.
Ports and registers are given in the Oudh-SW interface document.

PHY side
--------

Each port connects to an abutting M-PHY through RMMI, four lanes of 32 data
bits and 4 control flags in each direction. The PHYs align their lanes. The
receive registers capture on the falling edge of ``p<N>_rx_clk``, so the PHY
clock's duty cycle must lie between 40% and 60%. Receive data may change
from 150 ps after ``p<N>_rx_clk`` reaches the pin and must be stable 1.20 ns
after it. Transmit data is launched from the rising edge of ``p<N>_tx_clk``
and is valid 1.20 ns after that edge at the pin, with 0.10 ns of hold.

Management CPU
--------------

The AXI4-Lite slave runs on ``cfg_clk``, which is ``core_clk`` divided by two
inside the top. ``cfg_clk`` is not a port. The CPU, on ``core_clk``, samples
and drives ``s_axi_*`` on the ``core_clk`` edge that follows a cycle with
``cfg_phase`` high, which is the rising edge of ``cfg_clk``. The budget on
``s_axi_*`` is 0.77 ns each way against the mean ``cfg_clk`` arrival.

Reset sequence
--------------

At power-up ``core_rst_n`` and ``axi_rst_n`` are asserted together, which
holds the ``cfg_clk`` divider. Software waits for STATUS.READY, writes the
DeviceID table and waits for the LINK_UP bits. A core reset alone keeps the
DeviceID table: the register block rewrites every partition's copy before
READY rises again.

Clocks
------

``core_clk`` enters the top at the notch's inner corner. Its insertion delay
is at most 650 ps from the top port, and skew across both levels at most
120 ps. ``scan_clk`` and ``test_mode`` are test pins; ``test_mode`` must be
low in functional operation.

Design status
-------------

The RTL is frozen at commit 49e892a. A later RTL change must carry its
reason in the commit message: a report, a review finding or a failing test.
Two changes followed the freeze. The transmitter starts a frame on its first
staged beat, because the workload test found the output line 79.0% busy with
frame data against the 88.6% of a busy line (89.1% after the change). The
AXI handshake outputs are gated by a register that moves on ``cfg_clk``'s
rising edges, because sign-off found the gate's ``core_clk`` path to the pins
347 ps short at the slow corner.
