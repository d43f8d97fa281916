Run 06: supply pins of late cells and the rails beside the memories
===================================================================

Commit 2425022, the flow of run 05 with timing-driven placement, run by ``make ci-place`` on
eight threads in 7 min 9 s. Two supply faults were found after it, neither of which the flow's
own checks had shown.

sign-off's grid check on the placed database (``signoff run signoff/lvd.toml -D stage=3_place
--only placement,macros,grid``)::

   fail pins: 7198 supply pins are on no net of their kind (global_connect ties cells that were
   added late): load_slew17667/VDD, load_slew17667/VSS, ...

Buffers from timing repair, and the scan buffers, are created after the grid, and
check_power_grid does not see a cell whose supply pins are on no net. Fix: ``global_connect``
after detailed placement (``flow/detail_place_post.tcl``), and ``flow/report_place.tcl`` now
counts supply pins on no net, which ``scripts/check_flow_logs.sh`` fails on. The check was seen
to fail on the run's database (``Unconnected supply pins: 7198``) and to pass after the fix.

A static drop estimate (analyze_power_grid at the slow corner, 0.1 activity everywhere, 61 mW,
fed from every TopMetal1 strap) gave::

   Net VDD  Worstcase IR drop: 1.41e-01 V   Percentage drop : 13.06 %
   Net VSS  Worstcase IR drop: 3.42e-03 V   Percentage drop :  0.32 %

The worst points were the VDD pins of the registers in the row just below ``u_met_ram[0]``.
That row's VDD rail lies 5.2 um from the macro, inside the memory grid's halo of 5 um, where
pdngen leaves out the core grid, so the rail had no stacked vias along the macro's 784 um and
was fed from its ends. Fix: a memory grid halo of 1 um.

=====================  ==============  ==============
figure                 halo 5 um       halo 1 um
=====================  ==============  ==============
VDD drop (estimate)    13.06%          0.32%
VSS drop (estimate)    0.32%           0.32%
=====================  ==============  ==============

The estimate rests on a uniform activity, not the bench's workload; sign-off's own drop check
needs the routed design and the workload.
