Run 09: clock tree with early memory clocks
===========================================

Commit c786ee1, on a copy of the placed database of run 07 (flow variant ``cts_dev``), eight
threads. ``flow/cts_pre.tcl`` takes the twelve memory clock pins off ``clk`` before the tree is
built, so that the tree builder balances only registers and clock gates. The tree is built with
clusters of 8 and buffers every 100 um. ``flow/cts_post.tcl`` then hangs each memory, through
an ``sg13g2_buf_8`` of its own, on the tree net whose arrival comes nearest 0.3 ns before the
mean arrival at the memory's pin registers (fast corner, early), and measures again once.

The tree builder gave the small gated nets (64 registers behind one gate) a root buffer with 16
leaf buffers, over Liberty's fanout limit of 8::

   clkbuf_0_u_met_ram[0].u_bank.mouth_data_clk/X      8     16     -8 (VIOLATED)

The hook now splits every clock net over 8 loads by place into groups of 8, each behind a
buffer of the driver's kind (14 buffers), and no fanout, slew or capacitance limit is broken
after it.

====================  ==========  ==========  ==========  ==========  ===========================
memory                registers   lead fast   lead slow   memory      tap
                                  (ns)        (ns)        fast (ns)
====================  ==========  ==========  ==========  ==========  ===========================
u_cand_ram            10          0.316       0.672       1.017       clknet_3_7_0_clk_regs
u_met_ram[0]          139         0.308       0.751       1.211       delaynet_35_clk
u_met_ram[1]          139         0.304       0.732       1.118       clknet_leaf_2_clk
u_met_ram[2]          139         0.335       0.783       1.153       clknet_leaf_0_clk
u_met_ram[3]          139         0.314       0.724       1.124       clknet_leaf_16_clk
u_met_ram[4]          139         0.283       0.752       1.118       clknet_leaf_14_clk
u_met_ram[5]          139         0.314       0.780       1.110       clknet_leaf_14_clk
u_met_ram[6]          139         0.315       0.770       1.154       delaynet_14_clk
u_met_ram[7]          139         0.306       0.739       1.133       clknet_leaf_11_clk
u_sym_ram             28          0.283       0.594       1.039       clknet_3_4_1_clk_regs
====================  ==========  ==========  ==========  ==========  ===========================

The lead is 0.28 to 0.34 ns at the fast corner, as planned, and 0.59 to 0.78 ns at the slow
corner, where the buffers are slower. The tree of ``clk`` is deep: the register tree has 15
buffer levels and 326 buffers, and the gates' tree 9 levels, so the registers' latency is about
1.4 ns at the fast corner and 3.1 ns at the slow one (measured again on the saved tree)::

   clk register clock arrival, fast: 1.232 to 1.685, mean 1.434; slow: 2.754 to 3.425, mean 3.092
   ring_clk register clock arrival, fast: 0.963 to 1.001, mean 0.973; slow: 1.708 to 1.772, mean 1.724

With the tree built, the constraints read again (port budgets against the mean arrival) and
before repair, the worst setup paths ended at clock gate enables and scan enables::

   wns max -4.64    (clone_1_u_walk.u_row_gate.u_cell/GATE)
   wns min -0.22

A gate's clock pin sits at the top of its branch (1.73 ns at the slow corner) while the
registers that drive its enable sit at the leaves (3.34 ns). Timing repair at both corners
resized 31 cells and added 5 buffers for setup, and 913 hold buffers, of which 374 sit before
memory inputs, one on each of 374 pins.

=========================  =================  =================
figure                     before repair      after repair
=========================  =================  =================
setup WNS / TNS (ns)       -4.64 / -62.42     +0.04 / 0
hold WNS / TNS (ns)        -0.22 / -37.64     +0.05 / 0
hold buffers               0                  913
cells added                                   917
=========================  =================  =================

Slack here is from placement parasitics with the flow's SDC, where ``scan_en`` is free, so the
scan enable paths at 8.695 ns count too.
