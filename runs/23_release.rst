Run 23: make signoff of release 1.1 from a clean checkout, and its release runs
===============================================================================

A fresh clone of commit 1a675d8, with an empty ``build/`` (a link to a new cache folder) and an
empty HOME, ran ``make signoff FLOW_VARIANT=sized NUM_CORES=8``: the sized outline from synthesis
to GDS with release 1.1's RTL and flow (the walk's SRAM enables, the candidate table's clock gates
and the clock tree of ``sg13g2_buf_4`` and ``sg13g2_buf_8``), two ECO rounds against sign-off's
extraction, the reduced outline by the outline ECO, and the project's own checks. The views of
both outlines were built beside the last own check with the same make target
(``make handoff-both FLOW_VARIANT=sized NUM_CORES=4``), and ``make signoff`` was ended when it
reached its own view step. Its whole sign-off runs did not run (below).

==========================  ========  =======  ===============================================
stage                       start     min      result (sign-off's slack, slow corner)
==========================  ========  =======  ===============================================
synthesis to GDS            01:26:47  57.6     setup +0.141 ns, hold -0.264 ns
ECO round 1                 02:24:24  45.2     setup +0.105 ns, hold +0.032 ns (fast)
ECO round 2                 03:09:37  39.6     setup +0.349 ns, hold +0.032 ns (fast)
outline ECO                 03:49:12  59.3     reduced outline, setup +0.344 ns
own checks                  04:48:27  61.5     floorplan, scan shift, four-state, abstract,
                                               pin comparison, latch-up: pass
views of both outlines      05:21:00  14.5     ``make handoff-check`` passes on both
==========================  ========  =======  ===============================================

Slack is sign-off's (``--only slack`` on each variant, as the ECO rounds run it). The base flow's
hold misses, 15 to 23 endpoints by up to 0.264 ns, were at the metric SRAMs' ``A_DIN`` and at the
scan inputs of the banks' write data registers; the first ECO round repaired them (35 hold
buffers). The stages took longer than run 19's (29.5, 21.9, 21.2 and 48.9 minutes): sign-off
runs of 4 threads ran beside the flow for the mutants, the figures below and the early power
check, and the ECO rounds' routing has more to do on this database. This was not traced further.

Flow figures
------------

===================================  ==================  ==================
item                                 sized_eco2          reduced
===================================  ==================  ==================
cells after synthesis                24,115              as the sized
cells routed, without fill           37,302              37,501
cell area, without fill              671,288 um2         672,903 um2
utilization over the L               41.3%               47.2%
scan chains 0 to 4, flops            1,382 each, 135     the same
outline ECO                                              199 cells added, 300 moved, 614
                                                         nets rerouted (own count)
===================================  ==================  ==================

Utilization is ``scripts/check_floorplan.py``'s on the routed databases. Both outlines are those
of release 1.0, fixed by the specification's outline change, so utilization fell with the cells'
area (721,291 um2 in release 1.0, 42.3% and 48.3%); the check reports it as a note on a frozen
outline. The scan chains have 5,663 flops against release 1.0's 5,665: synthesis no longer keeps
bit 0 of the walk's ``branch0`` and ``branch1``. By reading the RTL, the cause is the branch
metric unit: each metric's bit 0 is the parity of its two symbol distances, so the bits of a
complementary pair of metrics are equal, ``branch0[0]`` equals ``branch1[0]``, and the two cancel
in the walk's difference ``sum1 - sum0``, whose sign is all the walk uses. Sign-off's ``equiv``
and ``gatesim`` checks of the release runs judge the netlist against the RTL.

Power
-----

``signoff run signoff/lvd.toml --only lock,design,bench,size,placement,routing,power,slack,exceptions,constrained
--record -D variant=sized_eco2 -j 4`` and the same with ``signoff/lvd_reduced.toml`` on
``reduced`` wrote the figures of ``runs/signoff.csv``. Their power checks::

   pass total : 42 mW on the run test=workload, mode func, corner typ_1p20V_25C      (sized_eco2)
   pass total : 42.15 mW on the run test=workload, mode func, corner typ_1p20V_25C   (reduced)

``make power-breakdown`` on each run's folder gave the groups below; ``runs/23_power_breakdown.txt``
holds the same breakdown of the release runs, after the clock ECO (below). On the sized outline
before the clock ECO, against release 1.0 (run 20), in mW:

==============================================  ===========  ===========
group                                           release 1.0  release 1.1
==============================================  ===========  ===========
clock network                                   19.40        9.26
registers                                       14.23        9.22
combinational logic and repair buffers          3.99         3.77
metric SRAMs, write                             9.25         5.16
metric SRAMs, read                              20.46        11.41
metric SRAMs, clock while disabled, and pins    1.07         1.14
symbol and candidate SRAMs                      2.05         2.05
total                                           70.45        42.00
==============================================  ===========  ===========

The total is 40.4% below release 1.0's and 17.9 mW below the goal of 59.9 mW; the reduced
outline's 42.15 mW is 40.3% below its 70.57. The clock tree is now of ``sg13g2_buf_8`` (2,205
cells, 8.95 mW, against 2,078 ``sg13g2_buf_16`` at 18.88 mW); the candidate table draws 0.14 mW
against 2.22. The metric SRAMs' rows follow the power tool's weighting of each access kind: it
multiplies the pins' probabilities as if independent, so it moves power between write and read
with the enable's probability. Counted edge by edge on the workload, the reads fell from 19.58 to
4.88 mW and the writes stay at 15.87 mW. The writes and the forward pass (``u_acs``, 3.13 mW) are
what the specification requires of every frame.

An early run, ``signoff run signoff/lvd.toml --only power,slack,goals -D variant=sized_eco2 -j 4``
beside the outline ECO, gave the same 42.003 mW, setup +0.349 ns and hold +0.032 ns. Its goals
check failed on the figures that ``--only`` left out, as it should.

First release runs, and the clock ECO
-------------------------------------

The first release runs, at commit a22647f on ``sized_eco2`` and ``reduced``, both failed the same
item of sign-off's clocks check (``signoff-release-reduced``, and the same pin on the sized
outline by an own query on its extraction)::

   FAIL  clocks       14 of 16 items passed, 726 s
           fail slew/func/typ_1p20V_25C: 151.15 ps (at most 150), u_met_ram[0].u_bank.capture_valid$_DFF_PN0_/CLK; 1 of 5663 pins over
           fail slew/shift/typ_1p20V_25C: 151.15 ps (at most 150), u_met_ram[0].u_bank.capture_valid$_DFF_PN0_/CLK; 1 of 5663 pins over

An own query (OpenSTA on the database with sign-off's typical SPEF, the same on both outlines)
gave the pin's net, ``clock_eco_1``, driven by ``clock_eco_buffer_1`` (``sg13g2_buf_8``, output
143.4 ps) at x = 885.6 um, y = 1,606.5 um::

   u_met_ram[0].u_bank.capture_valid$_DFF_PN0_/CLK  at x =   657.1 um   151.2 ps
   clkbuf_leaf_10_clk_regs/A                        at x =   391.2 um   156.4 ps
   clkbuf_leaf_11_clk_regs/A                        at x =   420.5 um   156.2 ps
   u_met_ram[0].u_bank.row_valid$_DFF_PN0_/CLK      at x =   796.3 um   144.7 ps
   clkbuf_leaf_26_clk_regs/A                        at x = 2,162.4 um   170.9 ps

The timing ECO (``flow/eco.tcl``) gives the loads of a tree net that lie over 400 um from its
buffer a buffer of their own at their centroid, with the master of the tree buffer. In release
1.0's tree that master was ``sg13g2_buf_16``; in release 1.1's it is ``sg13g2_buf_8``, and this
net's far loads lay on both sides of the centroid, 1,770 um apart. Only register clock pins are
held to 150 ps, so the one register on the net failed. The ECO rounds had added nine such
buffers, all ``sg13g2_buf_8``.

``flow/clock_split_eco.tcl`` gives each of them ``sg13g2_buf_16`` and routes only their nets
again, with the timing ECO's legalization and routing (moved from ``flow/eco.tcl`` to
``flow/eco_finish.tcl``, unchanged). ``make clock-eco-both`` runs it on ``sized_eco2`` and on
``reduced``, giving ``sized_eco3`` and ``reduced_eco``, and ``make signoff`` now runs it after
the outline ECO. The run here: from 05:54 UTC at four threads each, beside the first release runs, the stage
being written and run before it was committed in 2fcbdf9 with the content it ran with:

==========================  =======  =====================================================
variant                     min      result
==========================  =======  =====================================================
``sized_eco3``              27.5     9 buffers resized, 18 nets routed again, 0 router
                                     markers, 0 antenna violations; sign-off's slack:
                                     setup +0.349 ns, hold +0.033 ns (fast)
``reduced_eco``             73.5     the same 9 and 18; one antenna violation after the first
                                     routing, 2 diodes, routed again, 0 markers, 0 antenna
                                     violations; setup +0.343 ns, hold +0.049 ns (fast)
==========================  =======  =====================================================

The same own query on ``sized_eco3`` gives ``clock_eco_buffer_1`` (now ``sg13g2_buf_16``) an
output of 76.1 ps and the register's clock pin 94.1 ps; the far leaf buffer's input, which no
limit of 150 ps holds, fell from 170.9 to 143.6 ps. The views of both outlines were built again
from the new variants (``make handoff-check`` passes on both) and committed in 2fcbdf9, and the
own checks ran again on them: floorplan, scan shift, abstract and latch-up on ``sized_eco3``
(latch-up 0 markers in 45.3 minutes at four threads), and the same with the pin comparison on
``reduced_eco`` (latch-up 0 markers in 36.9 minutes at four threads; every check passes).

Release runs
------------

Both release runs ran at commit 2fcbdf9 in the clone of run 23, side by side at six threads
each, from 07:13:39 UTC (excerpts in ``runs/23_release.txt``)::

   signoff run signoff/lvd.toml --release -D variant=sized_eco3 -j 6
   PASS  drc          3 of 3 items passed, 2908 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS lvd: 32 passed; not applicable: frozen, levels

   signoff run signoff/lvd_reduced.toml --release -D variant=reduced_eco -j 6
   PASS  frozen       5 of 5 items passed, 514 s
   SIGNOFF PASS lvd_reduced: 33 passed; not applicable: levels

In both, lock, rebuilt (the views committed in 2fcbdf9), equiv, gatesim (24 of 24), rtl (6 of
6), clocks (16 of 16), electrical (19 of 19), lvs (12 of 12), slack, ir, mutants (26 of 30 and 15
of 20), coverage (100% of lines, 99.2% of branches), faults, record and goals pass. The goals
include the power goal of at most 59.9 mW.

==============================  ==================  ==================
figure (sign-off's)             sized_eco3          reduced_eco
==============================  ==================  ==================
power, workload, typical        42.09 mW            42.24 mW
setup slack, slow corner        +0.349 ns           +0.343 ns
hold slack, slow, typ, fast     +0.114, +0.066,     +0.162, +0.092,
                                +0.033 ns           +0.049 ns
cell area                       671,484 um2         673,110 um2
static IR drop, VDD and VSS     0.15%, 0.07%        0.15%, 0.07%
frame interval, list of eight   2,061, 6,250        2,061, 6,250
==============================  ==================  ==================

The record check held each run's figures to ``runs/signoff.csv`` as recorded on ``sized_eco2``
and ``reduced`` (within 2%, slacks within 2% of the period); the file was not recorded again on
the new variants in this run (run 24 recorded it from them). ``make power-breakdown`` on each release run's folder gives
``runs/23_power_breakdown.txt``: against ``sized_eco2``, the clock network rose from 9.26 to
9.35 mW with the nine ``sg13g2_buf_16``, and every other group is unchanged. The first release
run of the sized outline was stopped once the second had started; the first of the reduced
outline ended ``SIGNOFF FAIL lvd_reduced (not signed off): 32 passed; failed: clocks``.

Whole runs
----------

The whole runs of ``make signoff`` were not run. Each takes about 190 minutes, held by the
180-minute time-out of the kit's extra DRC rules (run 19). After the flow, the own checks, the
clock ECO, the views and the release runs there was no room for them in the session. The pending
rows of both configurations stay as they were: in every whole run so far the latch-up part of the
extra rules was stopped at its time-out, and alone it had not finished after 304 minutes (run
21). The own latch-up check found 0 markers on every GDS of this run (``make drc-latchup``):
``sized_eco2`` and ``reduced`` in 30.1 and 26.4 minutes at eight threads, ``sized_eco3`` in 45.3
minutes and ``reduced_eco`` in 36.9 minutes at four.

Not run or not checked
----------------------

* The whole sign-off runs of both outlines, with the kit's extra DRC rules.
* A second ``make signoff`` from a clean checkout with the clock ECO in its chain: the stages
  before it are those of 1a675d8, and the stage itself ran as committed, but the whole chain has
  not run in one piece.
* The density rules.
* The cause of the longer stage times against run 19.
