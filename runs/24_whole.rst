Run 24: the whole sign-off runs of release 1.1
==============================================

In the clone of run 23, fast-forwarded to commit 8a86c28 (after 2fcbdf9 only the README, the run
records, the pending rows' text, a Makefile comment and the clock ECO's pass-through for a
database without far-load buffers changed), with run 23's databases in ``build/``:
``make -j2 --output-sync=target signoff-both FLOW_VARIANT=sized NUM_CORES=8``, which runs
``signoff run --record`` on ``sized_eco3`` and on ``reduced_eco`` side by side at four threads
each, and the project's IR drop check after each. Both started at 08:44:52 UTC and ended at 12:06
and 12:07. The same machine ran run 25 (``make signoff`` in one piece) beside them from 08:46.
The log's check lines and verdicts, the stage stamps and the DRC parts' marker counts are in
``runs/24_whole.txt``.

Verdicts
--------

- Sized outline: ``SIGNOFF OPEN lvd (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record``
- Reduced outline: ``SIGNOFF OPEN lvd_reduced (not signed off): 31 passed; open: drc; not applicable: levels, record``

Against the release runs of run 23 (32 and 33 passed), the whole runs add the DRC's extra rules
and leave out the release bars; ``record`` is not applicable in a run that writes the figures
(``--record``). Every other check passed, with the item counts of the release runs: bench 16 of
16, gate-level bench 24 of 24, equivalence 6 of 6, RTL match 6 of 6, LVS 12 of 12, slack 39 of
39, clocks 16 of 16, electrical 19 of 19, IR 2 of 2, goals 4 of 4, mutants 2 of 2 (the nine
survivors that the verification notes list), coverage 3 of 3, and, on the reduced outline, frozen 5 of 5.

The DRC
-------

The one open item on each outline is the DRC's ``run``: KLayout had not finished the latch-up
part of the kit's extra rules (LU.c, LU.c1) after 180 minutes (sign-off's time-out, with its
``patience`` of three). This is the ``tool:`` row of each configuration in ``signoff/pending``,
which the run matched: the verdict is OPEN, not FAIL. The general front-end part of the extra
rules had not finished either, on both outlines. It had finished once, with 0 markers, in run 17.

=============================  ===============  ===============
DRC part                       sized_eco3       reduced_eco
=============================  ===============  ===============
main deck, front end           0 markers        0 markers
main deck, back end            0 markers        0 markers
main deck, wells               0 markers        0 markers
extra rules, parts 1, 2, 3, 5  0 markers each   0 markers each
extra rules, general front     no report        no report
extra rules, latch-up          no report        no report
GDS against the database       0 shapes missing, 0 cells differing (both)
=============================  ===============  ===============

Both the gated parts were still running at 10:49 UTC, with 128 minutes of processor time each.
The own check ``make drc-latchup`` (the kit's two latch-up rules, flat in tiles) found 0 markers
on the same GDS files in run 23. Trying the ``tool:`` rows again thus gave the result of runs 14,
17, 19 and 21; they stay open.

Figures
-------

``signoff run --record`` wrote ``runs/signoff.csv`` again, now from ``sized_eco3`` and
``reduced_eco`` (it held the figures of ``sized_eco2`` and ``reduced``):

===================  ===========  ===========
figure               sized_eco3   reduced_eco
===================  ===========  ===========
power                42.093 mW    42.236 mW
setup slack          +0.349 ns    +0.343 ns
hold slack           +0.033 ns    +0.049 ns
cell area            671,484 um2  673,110 um2
wire length          3.052 m      3.086 m
frame interval       2,061        2,061
list of eight        6,250        6,250
===================  ===========  ===========

These equal the release runs of run 23 on the same databases. The project's IR drop check read
1.8 mV (0.15%) on VDD and 0.8 mV (0.07%) on VSS on both outlines, and failed on its bad case.

The longest checks ran side by side: LVS 75 minutes, the RTL match 140 (sized) and 120
(reduced) minutes, mutants 144 and 123 minutes, the DRC 200 and 201 minutes.
