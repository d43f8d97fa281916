Run 07: global route of the placed design
=========================================

The placed design of run 06 was routed globally (``make grt-check``: FastRoute with the flow's
layer adjustments, clocks still ideal and unbuffered, 50 rounds of overflow repair) to judge
the channels before the clock tree step. It routed with overflow, nearly all of it over
``u_met_ram[5]`` and ``[4]``::

   Total          2419558        449752           18.59%             7 /  3 / 874
   [WARNING GRT-0115] Global routing finished with congestion.

   overflow over u_met_ram[5]: 448 horizontal, 231 vertical; over [4]: 96 and 57; elsewhere 42

The overflowing gcells lie in the columns of the TopMetal1 straps over the upright memories
(x = 2972 and 3048 over ``[5]``), and the nets are repair buffers' nets. Over an upright memory
only Metal5 is free for signals, and each TopMetal1 strap drops a stack of 6 x 4 Via4 cuts
(2.2 x 2.81 um of Metal5) onto every Metal4 pin it crosses, one every 5.62 um, which walls off
Metal5 along the strap. Nets from the channels east of ``[5]`` to the logic in the corner cross
the south arm eastwest over the memories, on Metal5, and meet those walls.

Fix tried: stacked vias of one cut on each level over the upright memories
(``add_pdn_connect ... -max_rows 1 -max_columns 1``), with the memory grid halo of run 06.

=========================  ==================  ==================
figure                     6 x 4 cut stacks    one-cut stacks
=========================  ==================  ==================
overflow (5 rounds)        1062                580
overflow (50 rounds)       874                 452
worst gcell H / V          7 / 3               6 / 3
routing time, 8 threads    17 min              11 min
setup WNS after routing    -1.08 ns            0 ns (met)
VDD / VSS drop estimate    0.32% / 0.32%       0.32% / 0.46%
=========================  ==================  ==================

The remaining overflow is still over ``[5]`` and ``[4]``, in the same columns. The one-cut
stacks still land a TopVia1 enclosure of 2.2 x 1.26 um on Metal5 at every pin crossing, one
every 5.62 um along each strap pair::

   VDD via via5_6_2200_2810_1_1_840_840 2975.18 308.615 2977.38 309.875
   VSS via via5_6_2200_2810_1_1_840_840 2970.98 314.235 2973.18 315.495

Also tried: a global routing region adjustment of 0.9 on Metal5 over the four upright memories,
to push the eastwest nets into the channels. Overflow rose to 1,633 (Metal3 821, Metal5 743)
and setup after routing to -2.37 ns, so the nets that cross have no other way, and the
adjustment was dropped. Run 08 moved the second register stage to the channels' mouths.

Clocks are unbuffered here (``clk`` has 1,464 sinks), so the figures are only a guide for the
clock tree and routing steps.
