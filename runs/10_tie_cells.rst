Run 10: global route after the tree, and the memories' tie cells
=================================================================

Commit c786ee1, the tree of run 09 (flow variant ``cts_dev``), global route with the flow's
layer adjustments (0.65 on Metal2, 0.50 on Metal3, 0.15 above) and 30 rounds of overflow
repair, eight threads. It stopped with overflow, nearly all of it over ``u_met_ram[5]``::

   Total          2421090        473549           19.56%             5 /  3 / 575
   [ERROR GRT-0116] Global routing finished with congestion.

   overflow over u_met_ram[5]: 352 horizontal, 141 vertical; over [4]: 37 and 28; elsewhere 17

Of the overflowing gcells, 471 had no capacity at all. The nets through them were mostly tie
nets of the memories' unused pins::

   net4428: u_met_ram[5].u_bank.u_sram.u_macro/A_BM[54] at x 2947   tie cell L_HI at x 3232
   net913:  u_met_ram[4].u_bank.u_sram.u_macro/A_BIST_DIN[4] at x 2555   tie cell L_LO at x 3169

The placed database has 2,016 tie cells on memory pins, one a pin. For the upright memories
(``[4]`` to ``[7]``) 822 of them lay more than 50 um from their pin, 200 to 207 a memory, most
of them beyond the memory, on the side away from its pins. Each such net crosses the memory on
Metal5, the only layer free there, where the TopMetal1 straps' via stacks leave no capacity.
These nets, not the data crossing the south arm, made the overflow that runs 07 and 08 saw.

Fix: before global route, ``flow/tie_cells.tcl`` moves each tie cell that drives a single
memory pin to a site just outside the memory's pin edge, beside its pin, when it lies more than
20 um from there, and legalizes (1,531 moved, the largest legalization move 55.6 um).

=========================  ==================  ==================
figure                     tie cells as placed tie cells at pins
=========================  ==================  ==================
overflow (30 rounds)       575                 0
wire usage                 19.56%              15.81%
worst gcell H / V          5 / 3               0 / 0
global route, 8 threads    7 min (failed)      4 min 18 s
=========================  ==================  ==================

With the global route's parasitics, after repair at that stage (3 slew buffers, 78 hold
buffers, 2 antenna diodes)::

   worst slack max 0.13
   worst slack min 0.05
   standard cells without fill: 36704, area 696056 um2

The three fanout misses that the report lists are nets with antenna diodes on them, which the
fanout limit leaves aside.
