Run 26: release 1.2, the excess limit as a functional ECO on both outlines
==========================================================================

Release 1.2 adds the ring field ``excess_limit`` (bits 15:14) and the list end at the limit to
release 1.1. The RTL, model, testbench and vectors change only in ``eco/excess.patch``, which
``make excess-copy`` applies to a copy in ``build/excess``; release 1.1's files stay as they were.
The start databases are those of run 25 (``make signoff`` in one piece from a clean checkout of
8a86c28, through the clock ECO), ``sized_eco3`` and ``reduced_eco``, whose DEF and GDS equal run
23's, in ``/var/cache/lvd-r12``. On them, in this order:

================================  ===========  ===========================================================
step                              UTC          command and result
================================  ===========  ===========================================================
patched synthesis                 16:19        ``make excess-synth``: 23,733 cells, 5,676 flops (release
                                               1.1: 24,115 and 5,663)
sign-off's extraction of starts   16:27        ``make signoff-extract`` of ``sized_eco3`` and
                                               ``reduced_eco`` (the first steps of ``make excess-eco``)
excess ECO, first try             16:29-16:48  stopped in detailed routing: its repair had buffered
                                               three nets of ``reduced_eco`` that the ECO does not load
excess ECO, second try            16:48-18:01  both variants routed clean; views, own checks and the
                                               figures recorded; the whole run of ``sized_excess``
                                               failed sign-off's ``electrical`` (port buffers, below)
                                               and was then killed by the kernel for memory
excess ECO                        18:50-19:38  ``make eco ... ECO_SCRIPT=flow/excess_eco.tcl`` on both
                                               starts at five threads each, at commit edcaa7a; the
                                               patched netlist then copied into each variant, as
                                               ``make excess-eco`` does
views, own checks                 19:38-20:54  ``make signoff-extract``, ``make handoff-check`` (views
                                               committed in a0fd4a5), floorplan, scan shift,
                                               four-state, abstract, pin comparison, latch-up
release runs                      19:47-20:39  ``signoff run --release`` on both, at a0fd4a5
release 1.1's release runs        19:07-20:09  ``make release-both`` on ``sized_eco3`` and
                                               ``reduced_eco``, at 81689f1
================================  ===========  ===========================================================

The steps were run by hand in this order rather than as one ``make signoff``, which now chains
them after the clock ECO; the ECO steps were started again after each change of the script,
keeping the synthesis and the extractions of the first start. The figures in
``runs/signoff.csv`` were recorded on the second try's databases
(``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record``)
and the release runs compare the final databases with them.

The second try's whole run of ``sized_excess`` failed one item of ``electrical``:

::

   FAIL  electrical   18 of 19 items passed, 795 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: ring_capture,
           ring_shift, ring_update, sym_first, sym_valid

The ECO had drawn its decodes from the port nets. Each of these ports drives one buffer in
release 1.1 (``input6749``, ``input6750`` and the repair buffers ``wire10218``, ``wire10219``,
``wire10222``), and the script now takes the net behind that buffer. Four sign-off runs side by
side with two latch-up checks then filled the machine's 47 GB and the kernel killed the whole run;
the other runs were stopped, since the databases had to be made again.

The netlist patch
-----------------

``flow/excess_eco.tcl`` draws the new registers' cones from the existing registers' outputs and
the ports, cell by cell, and puts one OR gate between ``last_rank`` and its one function load, the
start decision's ``nor3`` (``_17494_/B``); ``last_rank`` feeds both the pop and the list close
there, so the stop reaches both (E8). The two capture gates of ``shift_register[15:14]`` make the
field read back (E6). Sign-off's ``equiv`` proves each variant's final netlist equal to the patched
copy's synthesis, register by register; a trial on ``sized_eco3`` before routing had passed
``equiv`` and ``frozen`` on the first attempt.

==============================  ==============  ===============
figure (sign-off's ``frozen``)  sized_excess    reduced_excess
==============================  ==============  ===============
cells added                     54              54
of which repair buffers         7               7
cells moved, removed, resized   0, 0, 0         0, 0, 0
nets routed again               303             287
nets with a pin on a new cell   101             101
==============================  ==============  ===============

Each lies within the configurations' goals (81 cells added, none moved, removed or resized, 374
nets routed again), which ``goals`` passed, 9 of 9, in both release runs.

The repair buffers serve the scan enable and reset nets of the neighbouring flops whose nets the
new flops joined: each of those nets had 8 loads, Liberty's fanout limit, and took two to four
more (``place16609``, which drives the scan enable of ``u_sym_in``, went to 12). The first run's
repair on ``reduced_eco`` also buffered three output nets of the metric banks' mouth registers
(14, 10 and 10 loads), which release 1.1's reduced outline carries and its sign-off accepts. The
ECO does not touch them, so the script now holds every other net ``dont_touch`` during the repair,
and both variants got 7 buffers in 6 nets, in every try since. In the final ECO the detailed
router cleared the 891 and 789 violations of its first pass in four and six passes. The antenna
check then found 1 violation on each, which one round of repair and routing cleared; the loop of
``flow/eco_finish.tcl`` ran two more routing rounds that found nothing to change, and
``check_antennas`` found 0 net violations on both.

Clocks and chains
-----------------

Each new flop took the nearest leaf of its ungated tree with fewer than 8 loads (E7), 31 to 77 um
away on both outlines: ``cfg_hold[15:14]`` on ``clknet_5_23_0_ring_clk``, the core's flops on
``clknet_leaf_42``, ``_91``, ``_109`` and ``_115`` of ``clk_regs``, none of which had more than
8 loads afterwards. The flops joined the
chain of the nearest flop of their clock, and the ECO wrote the new lengths into its variant's
stitching log (E3). ``make scan-shift`` passed on both variants with them, and failed on its cut
copy as it must.

======  =========  ==================  ==============
chain   clock      release 1.1         release 1.2
======  =========  ==================  ==============
0, 1    clk        1,382 each          1,382 each
2       clk        1,382               1,391
3       clk        1,382               1,382
4       ring_clk   135                 137
======  =========  ==================  ==============

Worst paths through the new logic
---------------------------------

``make excess-paths`` (``flow/excess_paths.tcl``, with sign-off's extraction of each variant)
reads the paths through the ECO's 32 gates and 11 registers (``runs/26_excess_paths.txt``):

::

   path                                       sized_excess                      slack     reduced_excess
   through the list stop gate, slow           excess_stop -> g_slot[19].entry[9]  +1.44 ns  +1.47 ns
   through the list stop gate, fast (hold)    last_rank -> table_rank[0]          +0.38 ns  +0.37 ns
   into the new registers, slow               bank_excess_limit[0]/D              +1.71 ns  +2.36 ns
   ring field, ring_clk, slow                 cfg_hold[14]/D                      +23.51 ns +23.58 ns
   field into the core (set_max_delay)        cfg_excess_limit[1]/D               +7.05 ns
   hold into the new registers, fast          cfg_excess_limit[1]/SCD (shift)     +0.17 ns

The gate sits beside the block's worst path but not on it: the worst setup path is still release
1.1's, from the walk's stack entry into a slot's clock gate, and sign-off's slack went from +0.349
to +0.339 ns on the sized outline and from +0.343 to +0.339 ns on the reduced one. The crossing of
the field into the core is held by the existing ``set_max_delay`` of ``u_ring.cfg_hold``, which
selects the two new bits too.

Release runs
------------

``signoff run --release`` at a0fd4a5 on both ECO variants, side by side at five threads each from
19:47 UTC (excerpts in ``runs/26_release.txt``)::

   SIGNOFF FAIL lvd_excess (not signed off): 32 passed; failed: mutants; not applicable: levels
   SIGNOFF FAIL lvd_reduced_excess (not signed off): 32 passed; failed: mutants; not applicable: levels

Every check but ``mutants`` passed on both: equiv 6 of 6 against the patched synthesis, rtl 6 of 6
and gatesim 24 of 24 with the patched testbench, bench 16 of 16, coverage 3 of 3, frozen 4 of 4,
LVS 12 of 12, DRC 3 of 3 (the main deck; a release leaves the extra rules out), slack 39 of 39,
electrical 19 of 19 (with the port buffers of the final ECO), clocks 16 of 16, IR 2 of 2, the
rebuilt views, goals 9 of 9, faults and record. ``mutants`` caught 25 of 30 of the draw over all
modules, against a bar of 85% (26), and 15 of 20 of the control draw. The survivors are listed with
their verdicts in the verification notes: the new 19 (``excess_stop`` not reset) and release 1.1's
four, all equivalent, none decided by sign-off's proof in this draw. The same result came in CI at
edcaa7a. The ``tool:`` rows of both configurations name it, and a release fails on an open item,
so release 1.2 is not signed off.

Release 1.1's release runs on run 25's databases, at 81689f1, side by side at two threads each
from 19:07 UTC, after ``make handoff-check`` had rebuilt both outlines' views from them equal to
the committed ones byte for byte::

   SIGNOFF PASS lvd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS lvd_reduced: 33 passed; not applicable: levels

Own checks
----------

On both ECO variants: ``make check-floorplan`` (41.3% and 47.3% over the L), ``make scan-shift``
with the new chain lengths and its cut copy, ``make fourstate-excess`` on the patched RTL and its
bad case, ``make abstract`` (within ``make handoff-check``) and its bad case, and ``make
compare-pins`` of ``reduced_excess`` against ``sized_excess`` passed. ``make drc-latchup`` found 0
markers on both GDS files, in 58.0 and 48.7 minutes at three threads, and its two bad cases failed
as they must.

The whole runs of the two ECO configurations were not run again after the final ECO: each takes
about 200 minutes, held by the DRC's extra rules, and did not fit the session.

Before and after
----------------

=====================================  ===================  ===================  ===================  ===================
figure (sign-off's release runs)       sized_eco3 (1.1)     sized_excess (1.2)   reduced_eco (1.1)    reduced_excess (1.2)
=====================================  ===================  ===================  ===================  ===================
setup slack, slow corner               +0.349 ns            +0.339 ns            +0.343 ns            +0.339 ns
hold slack, worst corner (fast)        +0.033 ns            +0.033 ns            +0.049 ns            +0.049 ns
power, workload, typical corner        42.09 mW             42.16 mW             42.24 mW             42.30 mW
frame interval, list of eight          2,061, 6,250         2,061, 6,250         2,061, 6,250         2,061, 6,250
cells after synthesis (files.synth)    24,115               23,733               37,084               23,733
cell area                              671,484 um2          672,730 um2          673,110 um2          674,340 um2
wire length                            3,052,000 um         3,062,000 um         3,086,200 um         3,095,600 um
timed endpoints                        26,298               26,356               26,298               26,356
=====================================  ===================  ===================  ===================  ===================

Release 1.1's figures are those of its release runs on run 25's databases (``runs/26_release.txt``),
equal to run 23's. The reduced outline's ``files.synth`` in release 1.1 is the sized outline's
final netlist, hence its cell count; in release 1.2 it is the patched synthesis, as for the sized
outline.

Synthesis of the patched copy gives fewer cells than release 1.1's and keeps bit 0 of the walk's
``branch0`` and ``branch1``, which release 1.1's synthesis dropped; the routed databases keep
release 1.1's logic and add the patch, and ``equiv`` relates the two.

Layout pictures: ``runs/26_sized_excess.png`` and ``runs/26_reduced_excess.png``. At this scale
they look as release 1.1's: the 54 cells lie among the ring, the symbol input and the controller.
