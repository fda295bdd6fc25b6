Top placement after the allocator change
========================================

The top's placement missed setup by 48.9 ps at the slow corner (73
endpoints) and by 219.7 ps at the global route trial. Every failing path
started at the allocator's grant register. The grant reached the input
buffers' start logic through decode logic and then crossed up to 255 um of
wire, and the credit count update after a grant was 15 to 17 cells deep.

The allocator now loads the start fields (valid, class, output, unit, bytes)
as flops at the edge that loads the grant, registers each head's frame units
ahead of the decision, and updates the counts by one-hot selects of values
computed before the grant. The latency stays 9 cycles, and the switching unit
bench gives the same grant cycle for every frame as before the change.

The run was made with ``make place-top LAYOUT_THREADS=8`` on commit 4299eb9
plus the partition's reset change that follows it, which moves no top path.

=========================  ===================  ===================
figure (slow corner)       before               after
=========================  ===================  ===================
``core_clk`` WNS placed    -48.9 ps             +63.3 ps
``core_clk`` TNS placed    -1,142.7 ps          0
failing endpoints          73                   0
``cfg_clk`` WNS placed     +349.7 ps            +280.4 ps
=========================  ===================  ===================

Not run here: the global route trial, so the congestion in the gap between
ports 2 and 3 and their buffer rows and the global route slack after the
change are unchecked; hold; the clock tree.
