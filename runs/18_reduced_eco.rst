Run 18: the reduced outline as an ECO on the signed-off sized database
=====================================================================

``make outline-eco REDUCED_FROM=sized_eco2 NUM_CORES=6`` at commit cd06736 read the routed
database of run 17 (variant ``sized_eco2``, setup +0.363 ns) and wrote variant ``reduced`` in
49.6 minutes. The script (``flow/outline_eco.tcl``) runs in three OpenROAD sessions: the cut and
its routing, an extraction, and the repair with its routing, antenna rounds and fill. The stock
final report and GDS follow.

The cut
-------

::

   outline_eco: notch x < 1855.68 um moves to x < 2545.92 um (y < 937.44 um), 690.24 um
   outline_eco: 365 nets have wires in the strip
   outline_eco: notch blockage and obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 extended to the new edge
   outline_eco: rows: 246 cut to start at the new edge, 0 removed
   outline_eco: grid VDD TopMetal1 recreate: 9
   outline_eco: grid VDD Metal1 recreate: 123
   outline_eco: 9 symbol pins moved 690.24 um east
   outline_eco: 203 cells moved by legalization, 50 of them registers
   outline_eco: pass 1 routes 407 nets again

The same edits were made on VSS. Nine TopMetal1 straps of each rail now stop at the notch's top
(y = 939.08 um) over the strip, 123 Metal1 rails of each rail start at the new edge, and the
vias and Metal5 landings in the strip are gone. ``check_power_grid`` finds every shape of VDD and
VSS connected. The 203 cells in the strip were legalized out with every other cell held in place;
the largest move was 83.6 um.

Two tool traps shaped the script. An extraction in the session before detailed routing rewrote
the wires in memory, and the router then stopped on untouched nets with DRT-1010 (a
non-orthogonal wire), so no session extracts before it routes. Incremental global routing in a
fresh session kept the old guides through the strip (20,215 shorts after the first detailed
iteration), so the script destroys the touched nets' wires and runs a plain ``global_route``,
which routes only the nets without wires and respects the new obstructions.

Repair
------

Timing was repaired by sizing and buffering only (pin swap, cloning, buffer removal and Vt swap
are off), with the base ECO's margins. No clock net of a moved register had far loads, and no
hold endpoint was left for a delay cell. Antenna repair and the rerouting of the changed nets
followed::

   outline_eco: cells added 132, removed 0, resized 0, moved 203
   outline_eco: nets rerouted 422 (407 in the cut, 16 in the repair)
   outline_eco: final clk arrival_max_rise: mean over 5530 registers 2.720 ns, 59 symbol port registers within +0.213 ns of it

The 59 symbol port registers stay within 0.213 ns (slow) and 0.068 ns (fast) of the clock's mean
arrival, against 0.208 ns and 0.067 ns before the cut.

==================================  ==================  ==================
figure                              sized (sized_eco2)  reduced
==================================  ==================  ==================
setup WNS, func, slow (ns)          +0.363              +0.335
hold WNS, fast (ns)                 +0.062              +0.062
utilization over the L              42.3%               48.3%
cells without fill                  37,974              38,106
L core area (um2)                   5,112,791           4,473,559
==================================  ==================  ==================

Slack is sign-off's (``signoff run ... --only slack``), utilization ``scripts/check_floorplan.py``'s.

Checks
------

The layout picture of the reduced outline is ``doc/layout_reduced.png`` (``make layout-png-routed
FLOW_VARIANT=reduced``).


On the reduced database ``scripts/check_floorplan.py`` passed every group with 48.3% over the
L, within one point of the 48% target. ``scripts/scan_shift.sh reduced`` shifted all five chains
(1,383, 1,382, 1,383, 1,382 and 135 flops) without a mismatch. ``make abstract`` gave an L-shaped
abstract that passes ``scripts/check_abstract.py``. ``make compare-pins`` passed: north and west
pins unchanged, the nine symbol pins moved by 690.24 um in the same order and layer.
``make handoff-check`` passed on the reduced outline's views.

Sign-off
--------

``signoff/lvd_reduced.toml`` includes the locked limits of the reduced outline and the settings
shared with ``lvd``. Its ``files.synth`` is the sized outline's final netlist and its
``[[inserted]]`` entry has ``stage = "synthesis"``, so equiv compares the chains too (the note
"compared only with scan_en = 0" of the sized outline's run is absent here). ``[frozen]`` starts
from the sized outline's final database and keeps logic, pin order, outline and pins, with the
nine symbol pins excepted.

**Release.** ``signoff run signoff/lvd_reduced.toml --release`` at commit 801d62f (excerpt in
``runs/18_release.txt``)::

   PASS  equiv        6 of 6 items passed, 25 s
   PASS  frozen       5 of 5 items passed, 243 s
           note: pins: frozen.except allows 9 changes
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS lvd_reduced: 33 passed; not applicable: levels

Sign-off's figures of the change against the sized database: cells added 8, removed 0, resized
0, moved 202, nets rerouted 697. The script's own count (132 added, 203 moved, fill aside) differs, and
the difference was not traced. Setup +0.335 ns, hold +0.148, +0.099
and +0.062 ns at the slow, typical and fast corners, IR drop 0.26% on VDD and 0.10% on VSS
(``scripts/ir_drop.py``), power 70.57 mW.

**Whole run.** ``make signoff-run FLOW_VARIANT=reduced`` was started at commit 9d04a4f at 00:02; at this commit it was still in its DRC.

