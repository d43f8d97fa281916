Run 27: release 1.2 with the crossing mends, and abstracts over the whole L
===========================================================================

Release 1.2 now mends two faults of the crossings between ``clk`` and ``ring_clk`` besides adding
the excess limit, and every abstract obstructs the whole L. The RTL, model, testbench and
vectors of release 1.2 are ``eco/excess.patch`` and ``eco/crossing.patch``, applied to a copy by
``make excess-copy``; release 1.1's files are unchanged. The machine's cache was empty at the
session's start, so release 1.1's databases were built again first.

=================================  ===========  =========================================================
step                               UTC          command and result
=================================  ===========  =========================================================
release 1.1's chain                04:42-08:56  a clean clone of 6fdd00b (release 1.1's flow), ``make
                                                finish``, both timing ECO rounds, the outline ECO and
                                                ``make -j2 clock-eco-both`` at eight threads, as ``make
                                                signoff`` chains them: ``sized_eco3`` and
                                                ``reduced_eco``
bench and faults                   06:15-06:27  the patched copy's bench, faults, coverage and mutants
                                                (below)
trial ECO                          05:43-06:42  ``flow/excess_eco.tcl`` of commit 51f73db on the sized
                                                outline's first routed database (``sized``), variant
                                                ``sized_trial``, four threads
release 1.2's ECO                  08:21-09:52  ``make excess-eco-sized`` and ``make excess-eco-reduced``
                                                (sign-off's extraction of the start, the ECO at four
                                                threads, the patched synthesis as the reference), at
                                                commit 7c00512, each start as soon as its clock ECO ended
views                              09:14-09:58  ``make handoff-check`` and ``make handoff-commit`` of
                                                all four variants from sign-off's extraction
own checks                         09:21-11:16  floorplan, scan shift, paths through the ECO's cells,
                                                latch-up, pin comparison
release runs                       09:21-10:52  ``signoff run --release`` of ``signoff/lvd_excess.toml``
                                                and ``signoff/lvd_reduced_excess.toml``
=================================  ===========  =========================================================

After the chain, a scratch script outside the repository called these targets in two tracks, one
an outline; each step is the make target or command named in the table.

Release 1.1 again
-----------------

The chain's stages took 60, 46, 39, 55 and 54 minutes. Their databases were not compared with
run 23's, which were lost with the machine. The views rebuilt from them stand in: the Liberty
files and pin tables of ``sized_eco3`` and ``reduced_eco`` are byte-equal to the committed ones
(534c29f), and the abstracts differ only in the six mended rectangles.

Bench, faults and the unmended design
-------------------------------------

On the patched copy with both patches (``signoff run signoff/lvd_excess.toml``):

=====================================  ==========================================================
``--only`` (commit)                    result
=====================================  ==========================================================
lock, design, bench (51f73db)          PASS, bench 16 of 16, 63 s
lock, design, bench, faults            PASS, faults 3 of 3: the two new faults and the candidate
                                       store's collision hold each fail the bench
lock, design, bench, coverage,         coverage 100% of lines, 99.3% of branches; mutants OPEN,
mutants (29c4e15)                      25 of 30 (the ``tool:`` row), control draw 16 of 20
gatesim on the patched synthesis       12 of 13 items passed in 119 s; the 13th needs a routed
                                       database, which did not exist yet
=====================================  ==========================================================

The same bench on release 1.2's RTL without the mends, with the ring's two assertions written
for a take that is used at once (a copy in ``build``, not committed)::

    FAIL  bench        12 of 16 items passed, 60 s
      fail run/test=list8,then=excess_reset_config: Assertion failed in lvd_tb.dut.u_ring:
           lvd_ring: snapshot copied from a take during a core reset
      fail run/test=core_reset,then=excess_core_reset: (the same assertion)
      fail run/test=shortframes,seed=3,then=excess_reset_snapshot: ERROR 102373.300 ns cycle 11772:
           trial 1, reset 1 clk cycles after the beat, capture on edge 7: frames 1 passed_frames 1
           candidates 1, expected zero or 2, 2 and 2
      fail run/test=ring_late,then=excess_defaults: (the snapshot assertion)

With the snapshot assertion left out, so that the run reaches the configuration take, the sweep
failed on the configuration assertion::

      fail run/test=list8,then=excess_reset_config: Assertion failed in lvd_tb.dut.u_ring:
           lvd_ring: configuration committed from a take during a ring reset

The model's 29 tests first failed one test, whose list of cases lacked ``crossing`` (mended in
8aaf91b); release 1.2's four-state run stopped at compile on ``$past`` and now leaves assertions
out (76e8e66). CI (``.ci/run`` from a clean clone of 76e8e66, empty HOME) passed in 14 min 46 s.

Trial ECO and repair
--------------------

The trial on ``sized`` (the first routed database, before the timing ECO rounds, with setup
misses of its own) added 256 cells with 976 nets routed again; equiv, structure and crossings
passed against its synthesis. Its repair_timing removed a start buffer and resized and moved
start cells, which the frozen check failed (``place16825`` removed, ``place16819`` and
``place16820`` moved 1.44 um). Holding the start cells dont_touch stopped repair_design at once
(RSZ-3006), so repair_timing was held to buffer insertion instead (45b7fc8); a test of the edits
and repairs on the same base then inserted 83 buffers and resized nothing.

Release 1.2's ECO
-----------------

=============================  ==================  ==================
figure                         ``sized_excess``    ``reduced_excess``
=============================  ==================  ==================
slack at the estimate after    setup +0.35,        setup +0.34,
the edits                      hold -0.36 ns       hold -0.37 ns
repair                         61 buffers in 36    61 buffers in 36
                               nets, 1 hold buffer nets, 1 hold buffer
cells added (goal 280)         251                 251
moved, removed, resized        0, 0, 0             0, 0, 0
nets routed again (1,122)      753                 719
scan chains 0 to 4             1,382, 1,382,       the same, shift
                               1,410, 1,382, 188,  clean
                               shift clean
=============================  ==================  ==================

The hold miss at the estimate was a scan path into ``u_met_ram[7].u_bank.mouth_data[13]``, whose
chain gained an ECO flop; one buffer mended it on each outline.

Release runs
------------

The first release runs, at 534c29f::

    SIGNOFF FAIL lvd_excess (not signed off): 31 passed; failed: mutants, record; not applicable: levels
    SIGNOFF FAIL lvd_reduced_excess (not signed off): 31 passed; failed: mutants, record; not applicable: levels

=============================  ==================  ==================
figure                         ``sized_excess``    ``reduced_excess``
=============================  ==================  ==================
setup slack, slow corner       +0.341 ns           +0.338 ns
hold slack, fast corner        +0.033 ns           +0.042 ns
power, workload, typical       42.34 mW            42.48 mW
frame interval, list of eight  2,061, 6,250        2,061, 6,250
clock pin slew, worst          106.96 ps           106.96 ps
IR drop                        0.15%               0.15%
cells placed, cell area        37,558,             37,756,
                               678,803 um2         680,413 um2
=============================  ==================  ==================

Every other check passed on both, DRC's main deck, LVS, equiv, rtl, gatesim (24 of 24), bench,
faults (3 of 3), frozen, goals (9 of 9) and the rebuilt views among them. The record check failed
on ``excepted_endpoints`` alone, 2,352 against 2,212 recorded, since the take registers end the
crossings' paths; each configuration's figure was recorded by ``--only exceptions --record``
(2d4d37c and the next commit), and the release runs were started again.

The release runs again, at 3f3c845 (11:00 to 12:05)::

    SIGNOFF FAIL lvd_excess (not signed off): 32 passed; failed: mutants; not applicable: levels
    SIGNOFF FAIL lvd_reduced_excess (not signed off): 32 passed; failed: mutants; not applicable: levels

The one failed item of each is the mutants bar, 25 of 30 against 26, held open by the ``tool:``
rows. The whole runs were not run.
