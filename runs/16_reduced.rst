Run 16: the reduced outline, from synthesis to the layout checks of sign-off
============================================================================

Commit 413ca28 for the flow (``flow/outline_reduced.mk``, ``flow/pins.tcl``), eight threads,
flow variant ``reduced``: the sized outline's die and core with the notch's east edge moved
690.24 um east over the strip (notch x < 2545.92 um, y < 937.44 um; L core 4,473,559 um2)::

   make finish FLOW_VARIANT=reduced NUM_CORES=8
   make eco-round ECO_FROM=reduced ECO_VARIANT=reduced_eco NUM_CORES=8
   make eco-round ECO_FROM=reduced_eco ECO_VARIANT=reduced_eco2 NUM_CORES=8

The memories took the same places as in the sized outline (none lies in the strip), and
``scripts/check_floorplan.py`` passed on the placed and the routed database. Detailed routing
ended with 0 violations.

=============================  =================  ==================  ==================
figure (sign-off's slack)      reduced (no ECO)   reduced_eco         reduced_eco2
=============================  =================  ==================  ==================
setup WNS, func, slow (ns)     +0.291             +1.038              +0.653
hold WNS, fast (ns)            -0.084 (27 ends)   +0.031              +0.038
cells added by the round                          584 (13 clock)      61
=============================  =================  ==================  ==================

Utilization over the reduced L is 48.0% (37,368 cells, 706,526 um2 of cells), against 42.3%
for the sized outline: the reduced outline gives up one eighth of the L.

Checks
------

* ``make compare-pins`` (``scripts/compare_pins.py``, sized_eco2 against reduced_eco2): all 48
  signal pins pass; the 39 pins of the north, west and east edges keep layer, shape and place,
  and the nine symbol pins move 690.24 um east with their shape and height. The supplies are
  counted (98 shapes in each) and not compared. The comparison of sized_eco2 with itself fails,
  as it must.
* ``make abstract FLOW_VARIANT=reduced_eco2``: the abstract with the reduced notch passes
  ``scripts/check_abstract.py``; the flow's rectangular abstract fails it.
* ``scripts/scan_shift.sh reduced_eco2``: all five chains (1,383, 1,384, 1,381, 1,382 and 135
  flops) shift without a mismatch.
* Sign-off, the checks that judge the layout
  (``signoff run --only gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -D variant=reduced_eco2``,
  excerpt in ``runs/16_signoff.txt``): 22 of 22 pass, LVS among them (12 of 12 items). Power
  70.44 mW, setup +0.653 ns, hold +0.038 ns.

Not run on this variant: DRC, and the checks that judge only the RTL and the bench (lock,
design, bench, coverage, mutants, goals, faults), which are the same as for the sized
outline. The verdict of this run is therefore PARTIAL.
