Run 04: holding the pin registers beside their memories
=======================================================

Commit f8c36e2. The first attempt gave each memory's pin registers an inclusive placement
region, a 60 um band along its pin edge. Global placement diverged at its first step::

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0000.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each region's own density came out as zero, so the regions were dropped. ``flow/pin_registers.tcl``
now finds the registers wired to each memory's signal pins (through buffers), places each one
legally on the nearest free row site beside its pin, within 60 um of the pin edge, and holds it
(FIRM) through global placement; ``flow/global_place_post.tcl`` releases them for timing repair
and detailed placement. 1,150 registers are placed this way, 139 for each metric memory.

=====================  ==========================  ==========================
figure                 run 03                      run 04
=====================  ==========================  ==========================
capture, u_met_ram[4]  x 3152..3197 (wrong side)   x 2752..2812 (its channel)
WNS / TNS (slow)       -5.00 / -801.99 ns          -5.60 / -999.04 ns
hold WNS / TNS (fast)  not recorded                -0.66 / -158.93 ns
utilization over L     44.2%                       44.3%
=====================  ==========================  ==========================

The memories' pins now meet their registers within the band, but the worst path is still the
walk's select, which this change does not touch. The supply check failed again at the notch's
north edge (PSM-0038 at x = 1757 to 1763, y = 891.86): shortening the Metal1 obstruction there
left the via stacks from TopMetal1, which pass Metal2 to Metal5, blocked. The row above the
notch is removed west of its east edge instead (runs/05).
