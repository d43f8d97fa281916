Run 15: the sized outline, from synthesis to sign-off
=====================================================

Commits 98333fd to 413ca28 (the flow files did not change between them), eight threads, flow
variant ``sized`` (``flow/outline_sized.mk``: die 3,710.88 x 1,871.10 um, L core 5,112,791 um2),
then two ECO rounds, each against sign-off's extraction of the round before::

   make finish FLOW_VARIANT=sized NUM_CORES=8
   make eco-round ECO_FROM=sized ECO_VARIANT=sized_eco NUM_CORES=8
   make eco-round ECO_FROM=sized_eco ECO_VARIANT=sized_eco2 NUM_CORES=8
   make signoff-run FLOW_VARIANT=sized_eco2 NUM_CORES=6

This is the sequence of ``make signoff`` after its clean start, which was not run in one piece.
Synthesis to GDS took 48 minutes (detailed routing 25), each ECO round about 25.

Floorplan and placement
-----------------------

All ten memories took the places that ``flow/macros.tcl`` derives from the sized core and notch
(``doc/floorplan.rst``), and ``scripts/check_floorplan.py`` passed on the placed database::

   note utilization: 39.7% over the L (33420 cells, 589905 um2 of cells, 1439951 um2 of macros, 5112791 um2 of L core)
   settings: 8 checks, 0 failed / notch: 6 / macros: 70 / pins: 48 / scan: 12 checks, 0 failed

Global routing ended with no overflow on any layer (usage 25.7% Metal2, 28.8% Metal3, 7.5%
Metal4, 10.0% Metal5), and detailed routing with 0 violations.

Timing through the ECO rounds
-----------------------------

==============================  =================  ==================  ==================
figure (sign-off's slack check)  sized (no ECO)     sized_eco           sized_eco2
==============================  =================  ==================  ==================
setup WNS, func, slow (ns)       -0.131 (2 ends)    +0.120              +0.120
hold WNS, slow (ns)              -0.053 (1 end)     met                 +0.148
hold WNS, typical (ns)           -0.017 (3 ends)    met                 +0.099
hold WNS, fast (ns)              -0.037 (20 ends)   +0.062              +0.062
cells added by the round                            648 (12 clock)      33
router markers, antenna nets     0, 0               0, 0                0, 0
==============================  =================  ==================  ==================

The first round split the far loads of 12 tree nets onto buffers of their own, repaired setup
and hold with 0.1 ns of hold margin, and rerouted 1,281 nets. The residual step of
``flow/eco.tcl`` (a delay cell at each hold endpoint that repair_timing leaves) found none to
mend in either round. The worst setup path runs from ``u_crc.busy`` to the stack
(``u_stack.g_slot[17].entry[3]``); the worst hold path is a metric memory's data pin register to
its ``A_DIN`` pin, as planned for the early memory clocks.

Sign-off
--------

``signoff run signoff/lvd.toml -D variant=sized_eco2 -j 6 --record --out build/signoff-sized_eco2``
(log excerpt in ``runs/15_signoff.txt``). Every check passed but DRC: lock, design, size,
structure, equiv, bench, crossings, antenna, placement, grid, coverage, parasitics, electrical,
slack (39 of 39), corners, power, clocks, constrained, exceptions, sdc, routing, gatesim (24 of
24), macros, ir, rtl (6 of 6), mutants, lvs (12 of 12), goals and faults; record wrote
``runs/signoff.csv``. In the DRC the main deck (front end, back end, wells) and four of the six
parts of the extra rules found 0 markers. The other two parts, the latch-up rules LU.c and LU.c1
and the general front-end rules, run flat on one core each; in run 14 they had not finished
after the 180-minute time-out of a large die, and here they were stopped after 125 minutes, so
the run ended ``SIGNOFF FAIL ... failed: drc`` (``klayout exited with -9``).

Release run
-----------

``signoff run signoff/lvd.toml --release -j 10 --out build/signoff-release`` at commit 26b8826
(excerpt in ``runs/15_release.txt``), on the same database::

   PASS  drc          3 of 3 items passed, 1710 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lvd: 31 passed; not applicable: frozen, rebuilt, levels

At a release, sign-off leaves the kit's extra rules out for a design of over 10,000 cells and
holds every open item as a failure; ``signoff/pending`` held only the project's own row on the
locked cell count.

Figures from ``signoff run --only slack,power,size,placement -D variant=sized_eco2`` on the same
database: die 6,943,400 um2, cell area 721,200 um2, power 70.45 mW on the workload (typical
corner), setup +0.120 ns, hold +0.062 ns. The project's own checks on it:

* ``scripts/check_floorplan.py`` on the routed database: 42.3% over the L (37,970 cells,
  721,197 um2), within one point of the 42% target; all groups pass.
* ``scripts/scan_shift.sh sized_eco2``: all five chains (1,383, 1,382, 1,383, 1,382 and 135
  flops) shift 4,000 bits without a mismatch; the copy with chain 2 cut fails.
* ``scripts/ir_drop.py``: 0.26% on VDD, 0.10% on VSS against 3%.
* ``make abstract``: the L-shaped abstract passes ``scripts/check_abstract.py``, and the flow's
  rectangular abstract fails it.
