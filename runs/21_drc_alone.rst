Run 21: sign-off's DRC alone on release 1.0's sized GDS
=======================================================

The latch-up part of the kit's extra DRC rules (LU.c, LU.c1) had reached its time-out, or been
stopped, in every run so far, each time beside other sign-off runs, CI or a flow. This run gives
the DRC the machine alone, with no other sign-off run beside it, to measure how long each part
needs.

The GDS is release 1.0's sized outline (``sized_eco2``), built again from commit 13f0931 on a
new machine (``make finish`` and two ``make eco-round``, ``NUM_CORES=8``). Sign-off's power check
on that database gives 70.45 mW, release 1.0's figure (run 20). The run::

   signoff run signoff/lvd_drc.toml --only drc -j 8 --out build/signoff-drc     (19:39 UTC)

``signoff/lvd_drc.toml`` sets ``patience = 1.85``, which gives each part 333 minutes, the most
that the session held once the GDS had been rebuilt. ``scripts/memory_trace.py`` sampled the
resident memory of each part every minute. A flow at four threads (run 22) and simulations on
two threads ran beside it, and no other sign-off run.

Parts
-----

Sign-off ran four parts at a time. Times are UTC on 2026-12-22, from each part's log or, for
parts still running, from the memory samples.

===========================  ========  ========  =======  ==========  =======
part                         start     end       min      peak (MB)   markers
===========================  ========  ========  =======  ==========  =======
extra 1                      19:53     20:30     37.8     2,367       0
extra 2                      19:53     20:22     30.0     2,850       0
extra 0 (general front end)  19:53     running   >304     4,355       none yet
extra 4 (latch-up)           19:53     running   >304     2,303       none yet
main deck, back end          20:23     20:32     9.9      2,725       0
extra 5                      20:30     20:41     10.9     3,023       0
main deck, wells             20:33     20:55     22.4     2,558       0
main deck, front end         20:41     20:54     12.6     3,691       0
extra 3                      20:54     21:18     24.2     2,588       0
===========================  ========  ========  =======  ==========  =======

Each finished extra part's log ends with ``Number of DRC errors for maximum rule set: 0``. The
main deck's logs end with ``KLayout DRC run for tables ... completed``. The markers column counts
the items in each part's report database (``drc/PART.lyrdb``), read before sign-off's verdict. Extra parts 0 and 4 had
run for 125 minutes at 21:58, at about 4.4 GB and 2.3 GB.

Result
------

At 00:57, after 304 minutes alone, neither the latch-up part nor the general front-end part had
finished, and neither log had printed a line (klayout writes the part's lines at its end). Their
time-out of 333 minutes falls at 01:26, at the end of the session, so the run gives no verdict
and no marker count for them. The machine had no other sign-off run in that time, one flow at
four threads until 21:46, and after it only short simulations and timing queries on two
threads, so these figures are the third attempt, and
the first one alone: each part needs more than five hours flat on one core on this die. In run
17 the general front-end part finished in 159 minutes beside other runs; here it ran almost
twice as long alone, on a GDS that differs only in its date records, which was not explained.

A whole ``make signoff`` already takes about two hours before its whole runs start, so with a
part of more than five hours a whole run that passes does not fit one session of eight hours. The
``tool:`` rows ``lvd:drc:run`` and ``lvd_reduced:drc:run`` in ``signoff/pending`` stay, now with
this figure, and ``make drc-latchup`` stays the stand-in (0 markers on both outlines of run 19).
The whole runs' patience and the shape of ``make signoff`` were left as they were, since the part
never finished.
