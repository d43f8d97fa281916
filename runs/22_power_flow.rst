Run 22: the power changes through the flow to GDS
==================================================

The three changes of run 20 (the walk's SRAM enables, the clock tree's buffers and the candidate
table's clock gates) went through the flow once, ``make finish FLOW_VARIANT=sized NUM_CORES=4``
at commit 5a60691 (flow inputs equal to those of the commit of this record), from 20:35 to
21:46 UTC, beside the DRC of run 21. The ECO rounds, the outline ECO and sign-off were not run,
since each ECO round takes sign-off's extraction and no sign-off run was to share the machine
with run 21. The figures below are therefore the flow's and an own estimate, not sign-off's.

Power estimate
--------------

``scripts/power_estimate.tcl`` runs OpenSTA on a routed database with the flow's typical SPEF and
the activity of an earlier sign-off power run (run 20's). ``scripts/activity_override.py`` first
drops that activity's lines for what the change alters (the metric banks' read path, the walk's
row register, the candidate table and every clock buffer), which the timer then propagates from
the clock gates, and gives each metric SRAM's enable and each clock gate's output the rates that
``make duty`` counts on the changed RTL. Run on release 1.0's own database with release 1.0's
counts, the method gives 70.0 mW against sign-off's 70.45, with the same clock network (19.4 mW).

===================  ==============  ===============
group                release 1.0     this run
===================  ==============  ===============
clock network        19.4            9.2
registers            13.6            9.9
logic                4.1             3.5
memories             32.9            19.8
total                70.0            42.5
===================  ==============  ===============

The figures are mW on the workload at the typical corner. The memories' figure follows the
power tool's weighting of each SRAM condition (run 20): the walk's enables lower each metric
SRAM's enable probability from 0.526 to 0.293. The estimate is 40% below release 1.0 and 17 mW
below the goal of 59.9 mW, and sign-off's power check on the final database of both outlines
decides it.

The method's weak points: the new logic (the walk's bank select and the new clock gates' enables)
has no activity of its own and takes what the timer propagates, and the banks' read registers
take the timer's propagated data activity.

Flow
----

=======================================  ==============  ==============
item (``sized``, before the ECO rounds)  release 1.0     this run
=======================================  ==============  ==============
cells after synthesis                    24,653          24,125
cells routed, without fill               37,282          36,703
cell area, without fill and memories     709,760 um2     661,630 um2
clock buffers                            2,086           2,180
clock buffer area                        94,098 um2      51,464 um2
clock gates                              68              106
hold buffers after the tree              1,008           1,191
router markers                           0               0
=======================================  ==============  ==============

The tree builder reports ``Root buffer is sg13g2_buf_8`` and ``Sink buffer is sg13g2_buf_8``.
An own timing query on each final database (flow's SPEF, no derate) gives setup +0.63 ns at the
slow corner against +0.41 ns for release 1.0's, and hold -0.28 ns against -0.06 ns. The hold
misses lie at the metric SRAMs' data pins (``A_DIN``, 0.85 ns of hold time at the slow corner)
and the banks' data registers, which the ECO rounds repair against sign-off's extraction, as
they did for release 1.0.

The stitching step prints four chains of 1,382 flops in ``clk`` and one of 135 in ``ring_clk``
(5,663 flops, against 5,665 in release 1.0). No register was added. Synthesis no longer keeps two
bits of the walk's branch metric registers (``u_walk.branch0[0]`` and ``u_walk.branch1[0]``),
which release 1.0's netlist has, and the cause was not traced. The bench on the netlist and the
equivalence check of the next sign-off run judge it.

``runs/22_layout.png`` is the routed database (``make layout-png-routed FLOW_VARIANT=sized``), and
``runs/22_power_flow.txt`` holds the report lines that the figures above come from.

Not done
--------

The ECO rounds, the reduced outline, the own checks, the views and every sign-off check of the
changed design, among them the bench on the netlist, coverage and mutants. The bench's twelve
runs on the RTL pass (Verilator, ``make duty``'s build) with the cycle counts of release 1.0
(2,061 and 6,250), and the four-state run passes.
