Hold buffers at the top's macro inputs
======================================

The 24 buffer macros at the top take about 1,920 inputs from registers, and each input needs 50 ps of hold at every corner. This trial measured the hold buffers that those inputs and the rest of the top need at the fast corner, to test whether they stay under 7% of the top's standard-cell area.

The trial used the strip placement (see the first top placements), unstitched. A clock tree was built at the slow corner with the buffer macros' clock pins taken off the tree first and hung on the nearest register-tree net after it, with the clock wires estimated on M5 and a skew bound of 60 ps. Hold was then repaired at the fast corner with the partition's fast view, once with the macro inputs launched from LVT flops and once with their launching registers changed to the SRAM flavour. The write masks were already tied, so 1,536 of the 3,456 macro input pins have a tie cell as driver and need no repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT launch
     - SRAM-flavour launch
   * - Hold misses before repair
     - 4408
     - 4026
   * - of them at macro inputs
     - 1737
     - 1367
   * - Worst hold slack before repair
     - -134.7 ps
     - -134.7 ps
   * - Hold cells inserted
     - 4832
     - 4062
   * - Hold cell area
     - 336.6 um2
     - 275.4 um2
   * - of it at macro inputs
     - 211.4 um2
     - 150.2 um2
   * - Share of standard-cell area
     - 3.34%
     - 2.75%

The clock tree of ``core_clk`` came out at 308 to 345 ps of latency with 36.7 ps of skew. Outside the macro inputs, the misses were in the register block's transfers from ``core_clk`` to ``cfg_clk`` (581), the allocator (492), the input buffers (about 330), the crossbar (68) and the transmit port registers of each port (144 a port). The worst, -134.7 ps, runs from ``u_axi_core.counter_value[28]`` to ``u_axi_regs.s_axi_rdata[28]``.

Both variants stay under the 7% budget, and the SRAM-flavour launch saves 61 um2. The trial decided that the R8 fix holds.

What failed or went unchecked
-----------------------------

Scan shift paths were not stitched, so their hold buffers are not counted. The partition's fast view came from the abstract step, which later proved to estimate wires around obstructions (see the top placement record), which makes its internal delays too long and so hides hold at the partition pins. The zero misses at partition pins are therefore not a result. The repair ran on ideal placement parasitics, and no sign-off was run on the trial.
