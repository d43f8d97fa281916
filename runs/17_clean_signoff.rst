Run 17: make signoff of the sized outline from a clean checkout
===============================================================

A fresh clone of commit da02390, with an empty ``build/``, ran ``make signoff FLOW_VARIANT=sized
NUM_CORES=8`` in one piece: synthesis to GDS, two ECO rounds against sign-off's extraction, the
project's own checks and the whole sign-off run.

==================  ========  =======  ===================================================
stage               start     min      result
==================  ========  =======  ===================================================
synthesis to GDS    20:25:51  27.8     0 router markers, no overflow
ECO round 1         20:53:37  17.3     setup +0.116 ns, hold +0.062 ns
ECO round 2         21:10:57  16.7     setup +0.363 ns, hold +0.062 ns
own checks          21:27:37  1.3      floorplan, scan shift, four-state, abstract: pass
whole sign-off run  21:28:56  55       26 checks passed, 3 not applicable, then killed in
                                       DRC by the kernel's out-of-memory killer
==================  ========  =======  ===================================================

The whole run passed lock (not applicable: the clone lay outside the folder that holds the
locked limits), design, size, structure, equiv, bench, coverage, crossings, antenna, gatesim (24
of 24), placement, grid, electrical, parasitics, slack, corners, power, macros, clocks,
constrained, exceptions, sdc, routing, ir, mutants, rtl (6 of 6) and lvs (12 of 12). At 22:23,
with three sign-off runs and two DRC runs side by side, the kernel killed it (7.4 GB) while the
DRC's extra rules ran. Sign-off's Python process holds about 7 GB for the whole run, so later
runs here were started one or two at a time.

The worst path
--------------

Run 15 ended at +0.120 ns on the path from ``u_crc.busy`` into the stack
(``u_stack.g_slot[17].entry[3]``). The clean rebuild gave the same path at -0.131 ns before the
ECO. The path leaves the CRC unit (mean x = 2,941 um) and crosses about 600 um to the stack
(mean x = 1,955 um) three times, because the decode of ``busy`` is placed between the two units.
Wire and drive strength limit it, not logic depth: three X1 cells drive long nets::

   8  156.8257    0.9852    0.7555    4.6778 ^ _18128_/Y (sg13g2_inv_1)
   8  188.7494    1.1891    0.9770    6.5981 ^ place14998/X (sg13g2_buf_1)
   7  198.1045    1.9037    2.1479    8.7460 v _18368_/Y (sg13g2_nand2_1)

The ECO repaired setup only to zero slack, so run 15 kept these drivers. Commit da02390 gave the
ECO's repair a setup margin of 0.3 ns (``LVD_ECO_SETUP_MARGIN``). In the first round the repair
still found only three endpoints under the margin, none of them on this path, because it ran
after the round's clock split (12 far-load buffers), and in that view the path read over 0.3 ns.
The second round, with no split, sized the path up and reached +0.363 ns. Commit 22243c7 puts a
setup-only repair ahead of the split, where every net still has sign-off's parasitics: it found
17 endpoints under the margin at -0.131 ns and reached +0.355 ns in its own view with three
cells sized up.

The ECO rounds were run again from the same synthesis-to-GDS result with that commit
(``make eco-round`` twice, six threads, 21:29 to 22:08), then the own checks, the hand-off views
and the sign-off runs below. Their database is the one that the figures and the views come from.

==========================  =========  ==========  ===========  ==================
setup WNS, func, slow (ns)  finish     ECO 1       ECO 2        worst path
==========================  =========  ==========  ===========  ==================
run 15 (margin 0)           -0.131     +0.120      +0.120       ``u_crc.busy``
run 17, commit da02390      -0.131     +0.116      +0.363       clock gate enable
run 17, commit 22243c7      -0.131     +0.363      +0.363       clock gate enable
==========================  =========  ==========  ===========  ==================

The worst path is now ``u_walk.stack_entry[26]`` into the enable of the clock gate of
``u_stack.g_slot[8]`` (+0.363 ns), again through X1 drivers on long nets (``nand2b_1`` into
190 fF), with the stack spread over 1,235 um of the core's width. The reduced outline's ECO cost
0.028 ns of it (run 18).

Own checks on the final database
--------------------------------

* ``scripts/check_floorplan.py``: 42.3% over the L (37,974 cells, 721,291 um2 of cells,
  1,439,951 um2 of memories), within one point of 42%; every group passes.
* ``scripts/scan_shift.sh sized_eco2``: chains of 1,383, 1,382, 1,383, 1,382 and 135 flops shift
  4,000 bits without a mismatch; the copy with a cut chain fails.
* ``scripts/fourstate.sh``: pass, and fails on its bad input.
* ``make abstract``: the L-shaped abstract passes ``scripts/check_abstract.py``; the flow's
  rectangular abstract fails it.
* ``make handoff-check``: the views pass, and the bad copies fail.
* ``scripts/ir_drop.py``: 0.26% on VDD and 0.10% on VSS, against 3%.

Sign-off
--------

The sign-off runs of the final database ran in a clone of the repository with ``build/`` linked
to the clean build, one or two at a time.

**Release.** ``signoff run signoff/lvd.toml --release`` at commit 801d62f (excerpt in
``runs/17_release.txt``)::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1237 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lvd: 32 passed; not applicable: frozen, levels

An earlier release run at commit 5681e1c ended ``SIGNOFF FAIL ... failed: drc`` on ``fail
pending/run: nothing fails under the pending row lvd:drc:run: remove the row``. A release leaves
the extra rules out, so the row for their time-out has nothing under it there, while the whole
run needs it. Commit 801d62f empties the pending list for the release runs, and 9d04a4f puts the
rows back.

**Whole run.** ``make signoff-run FLOW_VARIANT=sized_eco2 NUM_CORES=4`` (excerpt in
``runs/17_signoff.txt``), started at commit 06af1a4 at 22:47 after the kernel had killed the
first one, ended at 01:56::

   OPEN  drc          2 of 3 items passed, 11267 s
           error run: klayout had not finished after 180 minutes ...; see .../drc/extra4.log [open: ...]
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lvd (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record

Every other check passed, among them lock, rebuilt (the committed views), slack, gatesim (24 of
24), rtl (6 of 6), equiv, lvs (12 of 12), ir and goals (die area 6,943,428 um2). In the DRC the
main deck and five of the six extra parts found 0 markers. The general front-end part took 159
minutes (``Number of DRC errors for maximum rule set: 0``). The latch-up part (LU.c, LU.c1) was
stopped at the 180-minute time-out. The run read the pending list of commit 06af1a4, whose row
``lvd:drc:run`` names the same item in earlier words; commit 0696599 rewrote it as a ``tool:``
row with these times.

**DRC with the extra rules.** ``signoff/lvd_drc.toml`` (DRC alone, ``patience = 3``, 540
minutes) ran on run 15's GDS from 20:34. The latch-up part (LU.c, LU.c1) and the general
front-end part had not finished after 168 minutes, when the run was stopped because memory ran
short (three sign-off runs side by side had already been killed by the kernel). A second such run
on this run's GDS, started at 22:20, was stopped after 45 minutes for the same reason; the whole
run's DRC runs the same parts on the same GDS. A third, started at 00:35 with two parts at a time, began with the
main deck and was stopped after ten minutes, because its latch-up part could not have ended
within the session. In every run the main deck (front end, back end,
wells) and the other four extra parts found 0 markers. The row ``lvd:drc:run`` in
``signoff/pending`` gives the times.

The density rules are not checked (sign-off's ``decks.density`` is off).

