Top clock tree and global route
===============================

The top was run on the routed partition's views (``make final-top LAYOUT_THREADS=8``, then ``make route-top``) up to global routing, and stopped there both times, since hold and setup were far from met and the global route was congested. Both runs started from commit b37f40e with the working tree's RTL and constraints, which others were editing at the time.

Run 1
-----

The tree balanced the top's core_clk registers against each other, but cfg_clk, which starts at the divider register behind the core clock mux, got a second tree of its own below a register that was itself clocked at a core_clk leaf. Its registers were therefore clocked about 300 ps after core_clk's. A path from a core_clk register to a cfg_clk one then needs about 300 ps of hold delay, and the reverse loses the same time in setup:

.. code-block:: text

   372.3 ^ u_reset.stretch$_DFFE_PP_/CLK (core_clk)
   429.2 ^ u_cfg_clock.u_cfg_div.divided$_DFF_P_/CLK
   692.7 ^ u_axi_regs.arready_q$_DFF_P_/CLK (cfg_clk)

Hold repair stopped at the 20% buffer limit after 13,862 buffers, with -101.5 ps left at SS. At global route, repair_design added 25,073 buffers for 3,606 long wires and 119 slew limits, and 19,313 gcell edges stood over the adjusted capacity.

Run 2
-----

The divider register's clock pin was taken off the tree before it was built and put back on the root net, behind the clock mux. The divider was then clocked about 300 ps ahead of core_clk's leaves, and its own paths into core_clk registers missed hold by 274 ps at SS (``u_cfg_clock.u_cfg_div.divided`` to ``u_cfg_clock.started``). Hold repair again stopped at the buffer limit (14,060), and setup after the tree was -167.2 ps at SS. The divider needs a tap part of the way down the core_clk tree, not the root.

======================================  ==========================  ==========================
figure                                  run 1                       run 2
======================================  ==========================  ==========================
setup WNS at placement, SS              +63 ps (ideal clocks)       as run 1
setup WNS after the tree, SS / TT / FF  -2.8 / +27.4 / +31.8 ps     -167.2 / -131.4 / -111.2 ps
hold WNS after repair, SS / TT / FF     -101.5 / -74.6 / -61.7 ps   -274.1 / -217.0 / -186.6 ps
hold buffers                            13,862 (limit reached)      14,060 (limit reached)
setup / hold at global route, SS        -249.4 / -123.0 ps          -223.5 / -345.9 ps
gcell edges over adjusted capacity      19,313 (32,019 tracks)      19,795 (32,651 tracks)
repair_design buffers at global route   25,073                      24,849
cell area after the tree                110,341 um2, 59%            110,355 um2, 59%
======================================  ==========================  ==========================

Runs 3 and 4
------------

The divider's clock pin now goes back on the tree a given number of buffer levels above the leaf of the nearest core_clk register (``cts(divider_taps)``). Three levels, in runs 3 and 4, clocked it at about 300 ps at SS, and cfg_clk's registers then came about 185 ps after core_clk's (563.6 against 378.6 ps on the worst hold path), with setup met at every corner after the tree. The divider's own tree from its clock pin takes about 250 ps (clock to output 85 ps, inverter and clock mux 77 ps, two buffers 87 ps), so run 5 put the tap just below the first buffer of the tree, six levels above a leaf.

In run 5 the cfg_clk registers met hold (+8.2 ps), but the divider's scan shift path into the next flop of its chain missed hold by 257 ps, and hold repair could not mend it:

.. code-block:: text

   126.8 ^ u_cfg_clock.u_cfg_div.divided$_DFF_P_/CLK
   195.0 v u_cfg_clock.started$_SDFF_PP1_/SI
   443.7 ^ u_cfg_clock.started$_SDFF_PP1_/CLK

Setup after the tree fell to -150.8 ps at SS, on core_clk paths to the cfg_clk outputs (``u_reset.stretch`` to ``s_axi_bvalid``), whose budget counts from cfg_clk's mean arrival. The settings are back at three levels, as in run 4. The divider needs to leave the scan chain, or its SI neighbour a delay cell of its own (insert_buffer), before the tap can move up.

==================================  =============================  =============================  =============================
figure                              run 3                          run 4                          run 5
==================================  =============================  =============================  =============================
divider tap, levels above a leaf    3                              3                              6
HB delay cells in hold repair       no                             yes                            yes
setup WNS after repair, SS/TT/FF    +17.2 / +12.6 / +9.7 ps        +15.6 / +11.8 / +9.5 ps        -150.8 / -121.4 / -104.6 ps
hold WNS after repair, SS/TT/FF     -88.5 / -72.3 / -65.1 ps       -88.0 / -71.9 / -64.9 ps       -257.1 / -206.8 / -179.8 ps
hold cells                          14,175 (limit reached)         8,928                          9,194
cell area after repair              not recorded                   109,940 um2, 58%               109,907 um2, 58%
==================================  =============================  =============================  =============================

Most of the hold repair is for scan. At FF after the tree, 5,138 of the endpoints under 10 ps of hold slack were core_clk SI pins, 1,871 were partition input pins and 581 were D pins. Run 4 freed the platform's HB delay cells for hold repair at the top only (``repair(hold_cells)``, with a 40% buffer limit), which took the hold cells from 14,175 to 8,928. The divider path still missed by 88 ps.

The 25,000 buffers of the global route's repair_design come with the router's warning that switching neighbours may slow wires between the hardened blocks. The router's repair buffers against crosstalk, which no limit of the specification asks for, and this is the likely cause of the congestion. It was not turned off here.

Run 6 took run 4's settings on to global route. The route was as congested as in runs 1 and 2 (19,880 gcell edges over the adjusted capacity, by 32,304 tracks), setup fell from +15.6 ps after the tree to -233.2 ps at SS on the global routes, hold stood at -101.4 ps before the repair, and repair_design again added 24,674 buffers for 3,527 long wires. The hold cells therefore do not cause the congestion. A global route left over from run 5 wrote into the same log for its first minutes, until it was stopped, so that log holds stray bytes; the figures above are run 6's, whose hold matches run 4's tree.

Runs 3 to 5 stopped after the repair behind the tree. Not run: detailed routing, fill, ECO and the final outputs of the top, its image and both signoff runs of the top. The top's insertion delay and skew per clock were read only from the tree builder's log (core_clk 184.7 to 427.7 ps, partitions included), not from signoff.
