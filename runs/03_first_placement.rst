Run 03: first placement of the real RTL
=======================================

RTL of the working tree just before commit f8c36e2, 24,611 cells after synthesis, placed with
global placement not timing-driven, macros and pins as in ``doc/floorplan.rst``.

=====================  ==========================
figure                 value
=====================  ==========================
cells after placement  35,229
utilization over L     44.2%
WNS / TNS (slow)       -5.00 ns / -801.99 ns
setup endpoints        1,189 failing
=====================  ==========================

Two faults decided the next runs.

The capture registers of ``u_met_ram[4]`` and ``[5]`` landed in the channel east of ``[5]``,
while both memories face their pins into the channel between them. The placer sees only wire
length: a register between a memory pin and the logic costs the same anywhere along the line,
and the clock gate shared by its 64 registers pulls them together::

   4 A_DOUT[32] pin 2746.98 436.5   load wire9136 2938.08 374.22
   u_met_ram[4].u_bank.capture   x 3152..3197   y 293..595

The walk's 512-bit row register followed the banks' second-stage registers across the die
(``u_walk`` from x = 816 to 3343), and with it the 32:1 select, which made the worst path::

   u_walk.state[3] -> ... fanout7667/X (sg13g2_buf_2, 0.57 pF, 1.31 ns slew) -> _26957_/B
   (3.39 ns slew) -> ... -> u_walk.metric0[3]/D     slack -4.61

The supply check also failed on the row just above the notch, whose rail lies on the notch's
north edge::

   [WARNING PSM-0039] Unconnected instance u_met_ram\[2\].u_bank.mouth_data\[21\]$_DFF_P__3238/VDD
   at location (1685.892um, 892.196um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Fixes: registers wired to memory pins are placed beside their pins before global placement
(runs/04), and the row above the notch is removed west of the notch's east edge.
