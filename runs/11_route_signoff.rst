Run 11: detailed route, GDS and the first full sign-off
=======================================================

Commit de8ef2c, the global route of run 10 (flow variant ``cts_dev``), eight threads. Detailed
routing reached no violation in its seventh pass (650 s). Antenna repair then took five rounds,
each followed by another detailed route (50, 5, 1, 1 and 1 diodes), 34 minutes in all::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 2758150 um.
   Total number of vias = 234238.

Fill is plain ``sg13g2_fill_1`` and ``sg13g2_fill_2`` (675,987 cells). The final report, with
the flow's own extraction, read one corner's parasitics for both::

   worst slack max 0.84
   worst slack min -0.21
   tns min -7.97
   standard cells without fill: 36762, area 696372 um2

``signoff run signoff/lvd.toml -D variant=cts_dev -j 8 --record --out build/signoff-full``
judged the routed copy. Its failures, with sign-off's own extraction:

=============  ===========================================================================
check          what failed
=============  ===========================================================================
slack          hold at every corner in both modes: -0.208 ns slow, -0.125 ns typical,
               -0.104 ns fast, worst ``u_walk.row[219]`` to the scan input of
               ``u_met_ram[3].u_bank.capture[28]``; 82 to 112 of 12,127 endpoints
electrical     slew at ``u_met_ram[7]`` ``A_WEN``, 0.684 ns against 0.595 ns, slow corner
clocks         clock pin slew at the typical corner, 157.6 ps against 150 ps, at
               ``u_met_ram[0].u_bank.read_pending``, 1 of 5,663 pins
gatesim        ``test=ring_late`` fails on both the synthesized and the final netlist
rtl            1,104 of 5,658 registers' next states and 16 memory inputs differ from the RTL
=============  ===========================================================================

The last two are not the layout's: the placed database was synthesized at 10:51 from RTL
older than commit 7802fc6 (11:32), which changed the core's reset handling and added the
bench's ``ring_late`` run. They go once the placement is rebuilt from the current RTL.

The hold misses are shift paths between registers of one memory's bank, where the routed clock
arrives later at the capture register than placement estimates gave. The slow clock edge comes
from a tree net whose buffer at x = 1248 drives leaf buffers and registers 570 to 850 um west.
The memory pin's slew comes from a pin register 395 um from ``A_WEN``, driven by its own
``sg13g2_sdfrbpq_1``. Static drop was 0.26% on VDD and 0.09% on VSS, and LVS passed.

DRC ran the kit's main deck and its extra rules in tiles. After 50 minutes the main deck (front
end, back end, wells) and three of the six extra tiles had finished with no marker; the other
three had not ended when this record was written, so the run's verdict is not recorded here.
