Run 25: make signoff in one piece, with the clock ECO in its chain
==================================================================

A fresh clone of commit 8a86c28, with an empty ``build/`` (a link to a new cache folder) and an
empty HOME, ran ``make signoff FLOW_VARIANT=sized NUM_CORES=8``, the same command as run 23, whose
chain lacked the clock ECO stage (run 23 ran that stage by hand after it). Its flow inputs are
those of release 1.1, commit 2fcbdf9: after 2fcbdf9 only the clock ECO's pass-through for a
database without far-load buffers changed, which this run does not reach (it resizes nine). Run
24's whole sign-off runs shared the machine with it until 12:07 UTC, so its stages took longer
than run 23's.

Each variant's database was held to run 23's, made from 1a675d8 and the clock ECO as committed in
2fcbdf9, by ``scripts/compare_builds.sh``: the DEF written by OpenROAD from each ``6_final.odb``,
compared line by line, and the GDS files compared by KLayout's ``strmcmp``, which reads geometry
and not the date records. What the database holds beyond its DEF (routing guides, for one) was not
compared. The script failed, as it must, on run 23's ``sized_eco2`` against run 25's
``sized_eco3`` (3,484 DEF lines and the instances differ) and on a missing database. Its output
is in ``runs/25_chain.txt``.

==========================  ========  =======  =======  ====================================
stage                       start     min      run 23   database against run 23's
==========================  ========  =======  =======  ====================================
synthesis to GDS            08:46:37  71.4     57.6     ``sized``: DEF and GDS the same
ECO round 1                 09:57:59  54.9     45.2     ``sized_eco``: the same
ECO round 2                 10:52:51  47.0     39.6     ``sized_eco2``: the same
outline ECO                 11:39:50  73.5     59.3     ``reduced``: the same
clock ECO, sized            12:53:18  24.2     27.5     ``sized_eco3``: the same
clock ECO, reduced          12:53:18  62.8     73.5     ``reduced_eco``: the same
==========================  ========  =======  =======  ====================================

The flow's own table of stage databases (the first 20 digits of each ``.odb``'s SHA-1) read the
same as run 23's at every stage of the sized outline but global route (``5_1_grt``), whose
``.odb`` differed by 20 bytes while its log, apart from times, and its DEF were the same; the
stages after it, detailed route on, read the same again. The cause of that difference was not
traced.

The own checks began at 13:56:06. What did not finish in the session: the own checks, the views
and the whole sign-off runs at the end of the chain, about 4.5 hours more; the session's landing
came first, and the chain was left running. Their inputs are the databases above; on run 23's equal
databases, the own checks passed (run 23), the views are those committed, and the whole runs are
run 24.
