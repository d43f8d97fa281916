Run 08: the second register stage at the channels' mouths
=========================================================

The plan puts a register stage at each memory's pins and one at each channel's mouth. After
run 07, 248 nets still crossed ``u_met_ram[5]`` eastwest, most of them the write data of
``[6]``, whose mouth registers global placement had put west of ``[4]``, in the strip, so that
repair buffers lay along a straight line over ``[5]`` and ``[4]``::

   u_met_ram[6].u_bank.mouth_data   x 2008..2220   y 671..765
   u_met_ram[i].u_bank.pin_data[i]  ->  place15333 (repair buffer west of [5])

A variant of ``flow/pin_registers.tcl`` (flow variant ``mouth``) also placed the registers
that feed a write pin register, or that a read pin register feeds, in boxes at the mouths: east
of the west arm's channel (300 x 180 um for each row of memories) and above the south arm's
memories (120 um high, up to 100 um into their channels), 139 for each of ``u_met_ram[0]`` to
``[6]``, 973 in all.

=========================  ==================  ==================
figure                     run 07              mouth variant
=========================  ==================  ==================
worst setup slack (slow)   +0.97 ns            +0.75 ns
hold TNS                   -286.1 ns           -189.7 ns
nets crossing [5]          248                 159
global route overflow      452                 1,732
wire usage                 18.1%               22.4%
setup after global route   met                 -0.24 ns
=========================  ==================  ==================

The crossings fell, but the overflow rose fourfold, again over ``[5]`` and ``[4]`` in the
TopMetal1 strap columns (x = 2980.8, 2700.0, 3045.6 and 2592.0 carry most of it), and the
wire grew with the detour through the mouths. The variant was not kept. The walls of power
vias over the upright memories (run 07) remain the cause to remove: only Metal5 is free for
signals there, and every TopMetal1 strap crossing a memory's Metal4 pins drops a TopVia1
landing on it every 5.62 um.
