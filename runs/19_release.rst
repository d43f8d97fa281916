Run 19: make signoff of both outlines from a clean checkout, and release 1.0
===========================================================================

A fresh clone of commit 8472e8a, with an empty ``build/`` (a link to a new cache folder) and an
empty HOME, ran ``make signoff FLOW_VARIANT=sized NUM_CORES=8``. It built the sized outline from
synthesis to GDS, ran two ECO rounds against sign-off's extraction, made the reduced outline by
the outline ECO, ran the project's own checks and the views of both outlines, and then the whole
sign-off runs of both outlines side by side.

==========================  ========  =======  ===============================================
stage                       start     min      result
==========================  ========  =======  ===============================================
synthesis to GDS            02:14:07  29.5     setup -0.131 ns, hold -0.053 ns (slow)
ECO round 1                 02:43:38  21.9     setup +0.363 ns, hold +0.062 ns
ECO round 2                 03:05:34  21.2     setup +0.363 ns, hold +0.062 ns
outline ECO                 03:26:46  48.9     reduced outline, setup +0.335 ns
own checks                  04:15:37  3.3      floorplan, scan shift, four-state, abstract,
                                               pin comparison: pass
views of both outlines      04:18:57  7.0      handoff-check passes on both
(paused)                    04:25:58  7.7      checkout advanced to commit 13f0931
whole runs, side by side    04:33:40  190.5    both OPEN on the latch-up DRC part
==========================  ========  =======  ===============================================

Slack is sign-off's (``--only slack`` on each variant, as the ECO rounds run it).

Repetition of runs 17 and 18
----------------------------

Every figure of the flow equals that of runs 17 and 18: 37,974 cells and 721,291 um2 of cells on
the sized outline, 38,106 cells and 722,097 um2 on the reduced one, the same slacks, and the
outline ECO's own lines (203 cells moved by legalization, 407 nets rerouted in the cut, cells
added 132). The final netlists of both outlines and all eight committed views (LEF, Liberty at
both corners and the pin table of each outline) are equal byte for byte to those of runs 17 and
18. The GDS files differ only in their date records (BGNLIB and BGNSTR, 429 records each); no
other record differs. The ECO rounds of run 17 ran at six threads and those of this run at
eight, so the timing ECO gives the same result at both counts on this database.

The pause before the whole runs
-------------------------------

The top-level make was stopped (SIGSTOP) once its view step had begun, and continued when that
step had ended and the clone's checkout had been moved forward to commit 13f0931, so that the
whole runs judge the bench, the pending list and the own checks of that commit. Between 8472e8a
and 13f0931 no file of the flow, the RTL, the constraints or the sign-off configurations
changed. The commits add the bench's new ``ring_late`` sweep (both resets, the core's released 0
to 150 ns after the ring's), the verification notes, the latch-up check below and the pending
rows' new wording.

The outline ECO's counts against sign-off's
-------------------------------------------

The outline ECO reports 132 cells added, and sign-off's frozen check 8. The instances of the two
final databases, compared by name, differ by 124 antenna diodes (``sg13g2_antennanp``) and 8
delay cells (``sg13g2_dlygate4sd3_1``) added, besides fill. Sign-off's count leaves the diodes out
with fill, so the two counts agree. The ECO moves 203 cells by its own count and sign-off counts
202; that difference was not traced.

Latch-up rules as an own check
------------------------------

Sign-off's extra DRC rules run in six parts, flat and on one core each. The part with LU.c and
LU.c1 has never finished on this die (time-outs at 180 minutes in runs 14 and 17). The rules
themselves are local: each grows a tie's contacts by 6 um inside the active area. ``make
drc-latchup`` (``scripts/drc_latchup.py``) cuts the kit's own deck at run time down to these two
rules and the 29 of its 573 layer derivations that they use, and runs it flat in tiles of 250 um
with borders of 12 um on four threads. In deep mode the same deck had not finished its
derivations after 35 minutes, so tiles were chosen.

===========================  ========  =======  ==========================================
GDS                          markers   min      note
===========================  ========  =======  ==========================================
sized (``sized_eco2``)       0         19.6     beside the outline ECO (8 threads)
reduced                      0         17.8     beside the whole runs
bad case (drawn)             2         0.0      LU.c and LU.c1, one marker each: fails
===========================  ========  =======  ==========================================

The lines of ``make drc-latchup`` on the two outlines and on the bad case::

   LATCHUP PASS: .../sized_eco2/6_final.gds, 0 markers in .../latchup-sized_eco2/latchup.lyrdb
   LATCHUP PASS: .../reduced/6_final.gds, 0 markers in .../latchup-reduced/latchup.lyrdb, 17.8 min
   LATCHUP FAIL LU.c: 1 markers
   LATCHUP FAIL LU.c1: 1 markers

The first run, at commit 503c854, printed no time. Its 19.6 minutes are from the log's first
line and the report's date.

The bad case (``scripts/latchup_bad_case.py``) draws a PMOS with a butted NWell tie and an NMOS
with a butted substrate tie, each running 17 um past the last contact without a contact of its
own. The same drawing with ties of 3 um gives 0 markers. The first run of the check on a GDS
wrote its report beside the layout, because KLayout takes a relative report path from the
layout's folder, and the check failed on the missing report; it now passes absolute paths.

Whole runs
----------

``make signoff-both`` ran both whole runs at four threads each, from 04:33:40 to 07:44:09
(excerpts in ``runs/19_signoff.txt``)::

   OPEN  drc          2 of 3 items passed, 11374 s
           error run: klayout had not finished after 180 minutes ...; see .../signoff-sized_eco2/drc/extra4.log [open: tool: ...]
   SIGNOFF OPEN lvd (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record

   OPEN  drc          2 of 3 items passed, 11378 s
           error run: klayout had not finished after 180 minutes ...; see .../signoff-reduced/drc/extra4.log [open: tool: ...]
   SIGNOFF OPEN lvd_reduced (not signed off): 31 passed; open: drc; not applicable: levels, record

Every other check passed in both, among them lock, rebuilt, equiv, gatesim (24 of 24), rtl (6 of
6), lvs (12 of 12), slack, ir, goals and, on the reduced outline, frozen. ``scripts/ir_drop.py``
passed on both (0.26% VDD, 0.10% VSS). The record check wrote figures equal to the committed
``runs/signoff.csv``, so the file is unchanged.

In the DRC the main deck and the extra parts 1, 2, 3 and 5 found 0 markers on both outlines. The
latch-up part (extra part 4) was stopped at the 180-minute time-out on both. The general
front-end part (extra part 0) finished with 0 markers on the reduced outline. On the sized
outline it was still running at the time-out, after 180 minutes beside the release runs and CI,
and left no result. In run 17 it finished in 159 minutes with 0 markers on a GDS that differs
from this one only in its date records.

Release runs
------------

Both release runs ran at commit 13f0931 in a second clone whose ``build/`` links to the same
cache, one after the other beside the whole runs' DRC (excerpts in ``runs/19_release.txt``)::

   signoff run signoff/lvd.toml --release -D variant=sized_eco2 -j 4
   PASS  drc          3 of 3 items passed, 1950 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: nothing fails under the pending row lvd:drc:run in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS lvd: 32 passed; not applicable: frozen, levels

   signoff run signoff/lvd_reduced.toml --release -D variant=reduced -j 4
   PASS  frozen       5 of 5 items passed, 270 s
           note: pins: frozen.except allows 9 changes
   SIGNOFF PASS lvd_reduced: 33 passed; not applicable: levels

In both, lock, rebuilt (the committed views), equiv, gatesim (24 of 24, the new ``ring_late``
sweep included), rtl (6 of 6), lvs (12 of 12), slack, ir, mutants (26 of 30 and 15 of 20) and
goals pass. The frozen check of the reduced outline counts 8 cells added, 0 removed, 0 resized,
202 moved and 697 nets rerouted, as in run 18.

Sign-off 1.6d no longer fails a release on a ``tool:`` row with nothing under it: the release run
of commit 8472e8a on run 17's database printed ``note: nothing fails under the pending row
lvd:drc:run in signoff 1.6d: remove the row if its fault is mended`` and ended ``SIGNOFF PASS
lvd: 32 passed``. The pending list therefore stays the same for whole and release runs.

Not run or not checked
----------------------

* The latch-up part of sign-off's extra DRC rules on both outlines, and the general front-end
  part on the sized outline, as above. The density rules are not checked.
* The bad case of the latch-up check does not cross a tile's edge, so the tiles' borders are
  not exercised by a failing input.
