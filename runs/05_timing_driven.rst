Run 05: timing-driven global placement
======================================

Commit f8c36e2, 25,017 cells after synthesis, two runs of four threads side by side from the
same floorplan, the pin registers held as in run 04 and the notch's top row removed.

The run without timing-driven placement again failed on the walk's select. The placer pulls
each of the 512 row register bits towards the bank that feeds it, and the 32:1 select's gates
follow the row bits, so the select nets are long and slow::

   u_walk.state[0]/Q -> ... fanout7768/X (sg13g2_buf_2, 0.51 pF) -> fanout7606/X
   (sg13g2_buf_2, 0.53 pF) -> _27092_/Y (sg13g2_a22oi_1, 1.72 ns slew) -> ... -> metric1[6]/D
                                                                   slack -5.27

With ``GPL_TIMING_DRIVEN = 1`` the placer weights the critical nets and resizes virtually
while it places. ORFS then runs remove_buffers and buffer_ports before global placement, which
removed the synthesis buffers on the scan_out ports, so the stitching script now adds its own
output buffer where a tie cell drives the port.

=========================  ======================  ======================
figure                     not timing-driven       timing-driven
=========================  ======================  ======================
WNS / TNS (slow, setup)    -5.27 / -848.43 ns      +0.97 / 0 ns
worst path                 u_walk select           u_crc.word[19]
recovery (slow)            -1.86 ns                +2.34 ns
hold WNS / TNS (fast)      -0.66 / -165.2 ns       -0.72 / -289.6 ns
slew / cap violations      105 / 2                 0 / 0
cells after placement      35,101                  33,490
utilization over L         44.3%                   43.8%
global placement time      1:28                    3:20
=========================  ======================  ======================

Timing-driven placement is kept. The hold misses are the memories' input hold at the fast
corner with ideal clocks, which the clock tree step answers by clocking each memory about
0.3 ns early, then hold repair. Clocks are ideal here and nothing is routed, so these figures
are placement estimates.
