# lvd: Bressay list Viterbi decoder

`lvd` decodes the CCSDS rate-1/2, K=7 convolutional code with a tree-trellis list search. A
forward pass of 64 add-compare-select cells stores every state's metric at every step in eight
512x64 SRAMs. A backward search then produces candidate paths in exact likelihood order, each
checked by CRC-16, and the first passing candidate leaves on an 8-bit AXI4-Stream. The block is
built in IHP SG13G2 at 115 MHz as one flat level with ten SRAMs, in an L-shaped outline with a
notch for the demodulator at its southwest corner.

![routed layout](doc/layout.png)

The picture is the routed design of release 1.1 in the outline sized at RTL freeze, flow variant `sized_eco3`
(memories grey, standard cells green, the notch pink, Metal5 straps and wires gold, TopMetal1
straps red, pins blue). `doc/layout_reduced.png` shows the reduced outline (`reduced_eco`), which
gives the chip a strip along the notch's east edge. Both pictures are of run 23's databases
(`runs/23_release.rst`). Release 1.2 adds about 250 cells to each, which do not show at this
scale (`runs/27_sized_excess.png`, `runs/27_reduced_excess.png`).

## Status

**Release 1.2 (the excess limit and the crossing mends) is built and not signed off.** Ring bits
15:14 become the read-write field `excess_limit`, and a list ends when the pop for candidate *k*
>= 1 meets a score at or above 32, 64 or 128 metric units (codes 1 to 3; at code 0 a list ends
as in release 1.1). Both crossings between `clk` and `ring_clk` take the other domain's held
data into registers of their own and commit it three edges later, only if the other domain's
synchronized reset stayed inactive, and the held snapshot follows the counters while the ring is
in reset (`doc/plan.rst`, "Configuration and counters"). Release 1.2 is made as one ECO on
release 1.1's routed databases of both outlines (`flow/excess_eco.tcl` with
`flow/crossing_eco.tcl`, `make excess-eco`): 189 cells of logic and their repair buffers, no cell
of release 1.1 moved, removed or resized. Its RTL, model, testbench and vectors are the patches `eco/excess.patch` and
`eco/crossing.patch`, and release 1.1's files stay as they were. Run 27
(`runs/27_crossing.rst`) built release 1.1's databases again from a clean clone of 6fdd00b
through the clock ECO, whose rebuilt Liberty views and pin tables equal the committed ones, and
made variants `sized_excess` and `reduced_excess` from them with the ECO at commit 7c00512.

| figure (run 27: ECO at 7c00512, release runs at 3f3c845, `runs/27_release.txt`; open items below) | limit | `sized_excess` | `reduced_excess` |
|---|---|---|---|
| setup slack, slow corner | >= 0 | +0.341 ns (release 1.1: +0.349) | +0.338 ns (+0.343) |
| hold slack, fast corner | >= 0 | +0.033 ns | +0.042 ns |
| power, workload, typical corner | at most 59.9 mW | 42.34 mW | 42.48 mW |
| frame interval, list of eight, code 0 | 3,200 and 18,000 cycles | 2,061 and 6,250 | 2,061 and 6,250 |
| ECO: cells added, moved, removed, resized, nets routed again | 280, 0, 0, 0, 1,122 (goals) | 251, 0, 0, 0, 753 | 251, 0, 0, 0, 719 |
| scan chains 0 to 4 | | 1,382, 1,382, 1,410, 1,382, 188 (shift clean) | the same |
| IR drop, LVS, DRC (main deck), antennas | 3%, clean | pass (0.15%) | pass (0.15%) |
| equiv, rtl, gatesim, bench, faults | pass | 6, 6, 24, 16 and 3 of each | the same |
| mutants | 26 of 30, 14 of 20 | **open**: 25 of 30 (tool: row), 16 of 20 | **open**, the same |
| whole runs (DRC extra rules) | pass | **open**: not run | **open**, not run |
| own checks: floorplan, scan shift, four-state, abstract, pins, latch-up | pass, 0 markers | pass, latch-up 0 markers (53.8 min) | pass, latch-up 0 markers (46.0 min) |
| release run (at 3f3c845) | SIGNOFF PASS | `SIGNOFF FAIL lvd_excess (not signed off): 32 passed; failed: mutants` | `SIGNOFF FAIL lvd_reduced_excess (not signed off): 32 passed; failed: mutants` |

**Release 1.1 is commit 2fcbdf9.** At that commit, with the databases of run 23,
`signoff run signoff/lvd.toml --release` on the sized outline ends `SIGNOFF PASS lvd: 32 passed; not applicable: frozen, levels`, and
`signoff run signoff/lvd_reduced.toml --release` on the reduced outline ends `SIGNOFF PASS lvd_reduced: 33 passed; not applicable: levels`
(`runs/23_release.txt`). Release 1.1 draws 42.09 mW on the sized outline and 42.24 mW on
the reduced one (sign-off's power check, workload, typical corner), against 70.45 and 70.57 mW
for release 1.0: 40.3 and 40.1% less, within the goal of at most 59.9 mW (a `[[goal]]` on `power_mw`
in `signoff/lvd_common.toml`, which both release runs pass). Function, cycle counts, targets and
both outlines are those of release 1.0.

Run 23 is one `make signoff FLOW_VARIANT=sized NUM_CORES=8` from a clean checkout of commit
1a675d8 (an empty `build/`): the sized outline, two ECO rounds, the outline ECO and the own checks,
from 01:26 to 05:50 UTC (`runs/23_release.rst`). The views were built beside the last own check by
the same make target, `make handoff-both`, and `make signoff` was ended at that step. The first
release runs, on those databases (`sized_eco2` and `reduced`), failed sign-off's clock pin slew
on one register of each outline: 151.15 ps at the typical corner, against 150 ps. A buffer that
the timing ECO adds for a tree net's far loads takes the tree buffer's master, now
`sg13g2_buf_8`, and this one drove loads spread over 1,770 um. The clock ECO
(`flow/clock_split_eco.tcl`, `make clock-eco-both`, now a stage of `make signoff` after the
outline ECO) gives the nine such buffers `sg13g2_buf_16` on both outlines, as in release 1.0's
tree, and routes only their nets again: variants `sized_eco3` and `reduced_eco`, on which the
views and the release runs were made again. No input of the flow but the clock ECO's stage
changed between 1a675d8 and 2fcbdf9.

The whole sign-off runs of release 1.1 (run 24, `runs/24_whole.rst`: `make signoff-both` at
commit 8a86c28, which changed no input of the design after 2fcbdf9, on run 23's databases) end
`SIGNOFF OPEN lvd (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record` and
`SIGNOFF OPEN lvd_reduced (not signed off): 31 passed; open: drc; not applicable: levels, record`.
Every check passed but the DRC's run: the latch-up part of the kit's extra rules reached
sign-off's 180-minute time-out on both outlines, as in every whole run before, and the `tool:`
row of each configuration holds it open (below). The runs wrote `runs/signoff.csv` from
`sized_eco3` and `reduced_eco`.

Run 25 (`runs/25_chain.rst`) is `make signoff FLOW_VARIANT=sized NUM_CORES=8` in one piece, the
clock ECO in its chain, from a clean checkout of 8a86c28, whose flow is release 1.1's. Through the
clock ECO it rebuilt run 23's databases of both outlines: each variant's DEF and GDS
(`scripts/compare_builds.sh`) are the same as run 23's, `sized_eco3` and `reduced_eco` included. Its own checks,
views and whole runs, about 4.5 hours more, did not fit the session; on run 23's equal databases
they are run 23's own checks, the committed views and run 24.

Before and after, from sign-off's runs on the sized outline (release 1.0: run 19 and its power
breakdown, run 20; release 1.1: run 23 and its breakdown, `runs/23_power_breakdown.txt`):

| item | release 1.0 (13f0931) | release 1.1 (2fcbdf9) |
|---|---|---|
| power, workload, typical corner | 70.45 mW (reduced 70.57) | 42.09 mW (reduced 42.24) |
| clock network | 19.40 mW, 2,297 cells | 9.35 mW, 2,400 cells |
| registers | 14.23 mW | 9.22 mW |
| combinational logic and repair buffers | 3.99 mW | 3.77 mW |
| metric SRAMs, write | 9.25 mW | 5.16 mW |
| metric SRAMs, read | 20.46 mW | 11.41 mW |
| metric SRAMs, clock while disabled, and pins | 1.07 mW | 1.14 mW |
| symbol and candidate SRAMs | 2.05 mW | 2.05 mW |
| setup slack, slow corner | +0.363 ns (reduced +0.335) | +0.349 ns (reduced +0.343) |
| hold slack, worst corner | +0.062 ns, fast | +0.033 ns, fast (reduced +0.049) |
| cells after synthesis | 24,643 | 24,115 |
| cells routed, without fill | 37,974 (reduced 38,106) | 37,302 (reduced 37,503) |
| cell area | 721,291 um2 (reduced 722,097) | 671,484 um2 (reduced 673,110) |

The release 1.1 column is of `sized_eco3`; before the clock ECO, `sized_eco2` drew 42.00 mW
with a clock network of 9.26 mW. The SRAM rows follow the power tool's weighting of each access
kind (run 20). Counted edge by
edge on the workload, the metric SRAMs' reads fell from 19.58 to 4.88 mW; the tool, which
multiplies the pins' probabilities as if independent, gives 11.41.

The causes found by run 20 and their changes, each with its review row in
`doc/design_review.rst` (P1 to P4):

| cause (release 1.0, sign-off's power check) | mW | change |
|---|---|---|
| each walk step enabled all eight metric SRAMs, of which it needs one | 20.46 of reads, and writes weighed by the enable | the walk enables the one or two SRAMs that can hold its step's pair (`rtl/lvd_walk.sv`) |
| the tree builder built the clock tree of `sg13g2_buf_16` alone | 18.88 | `CTS_BUF_LIST` of `sg13g2_buf_4` and `sg13g2_buf_8` (`flow/config.mk`); the tree is now of `sg13g2_buf_8` |
| the candidate table's 448 registers were clocked every cycle | 2.22 | one clock gate a rank (`rtl/lvd_cand_table.sv`); 0.14 mW |

What remains is led by the metric SRAMs (17.7 mW in `u_met_ram`'s macros), which the
specification requires: every state's metric written at each of the 512 forward steps, and the
walk's reads. The Liberty views now leave out the resets' arcs (`doc/integration.rst`, "Timing
views").

**Release 1.0 is commit 13f0931**, and `make signoff` at that commit rebuilds it (run 19,
`runs/19_release.rst`). Its release runs ended `SIGNOFF PASS lvd: 32 passed; not applicable:
frozen, levels` and `SIGNOFF PASS lvd_reduced: 33 passed; not applicable: levels`, and its whole
runs `SIGNOFF OPEN`, each with the DRC's run as its one open item.

The kit's extra DRC rules are in the whole runs only (sign-off leaves them out of a release of
over 10,000 cells). Their latch-up part (LU.c, LU.c1), which sign-off runs flat on one core, has
never finished on this 6.9 mm2 die: it was stopped at its 180-minute time-out in runs 14, 17,
19 and 24, and alone on the machine it had not finished after 304 minutes (run 21). The pending list
keeps a `tool:` row for it on each configuration. The project's own check `make drc-latchup`
stands in: it runs the kit's two rules flat in tiles and found 0 markers on both outlines of run
23 (`sized_eco3` in 45.3 minutes at four threads, `reduced_eco` in 36.9), and it fails on a drawn
butted tie that runs past its rule, both inside one tile and across a tile line (`make drc-latchup-bad`). In every whole run, run 24 included, the main deck and four other extra parts found 0 markers on both
outlines; the general front-end part finished with 0 markers in run 17, had not finished
after 304 minutes alone in run 21, and reached the time-out on both outlines in run 24. The density rules are not checked.

RTL freeze is declared at commit 7802fc6; release 1.1's RTL changes (the walk's SRAM enables and
the candidate table's clock gates) each have the breakdown as their reason and a review row.

### Outlines

The outline is sized for 42% over the L at the routed cell area of run 12, with a 2:1 bounding
box and a quarter notch (`flow/outline_sized.mk`, `doc/floorplan.rst`). The specification's
limits hold the die area (at most 6,943,500 um2). The reduced outline gives the chip a strip
along the notch's east edge and is made by a scripted ECO on the sized outline's signed-off
routed database (`make outline-eco`, `flow/outline_eco.tcl`), with its own sign-off
configuration (`signoff/lvd_reduced.toml`) and a `[frozen]` table against the sized database.

| item | sized outline | reduced outline |
|---|---|---|
| die | 3,710.88 x 1,871.10 um = 6,943,428 um2 | the same |
| core | 10.08 to 3,700.80 x 11.34 to 1,859.76 um | the same |
| notch | x < 1,855.68 um, y < 937.44 um | x < 2,545.92 um, y < 937.44 um |
| L core area | 5,112,791 um2 | 4,473,559 um2 |
| utilization target | 42% | 48% |

All ten memories sit where the plan's table puts them, derived from the core and the notch; none
lies in the strip. The first estimate of the outline (die 3,540 x 1,780.38 um) remains as flow
variant `base` for runs 01 to 14.

### Figures

Figures come from run 23 (flow at commit 1a675d8, the clock ECO at 2fcbdf9): the release runs at
commit 2fcbdf9 for sign-off's figures, the bench check of the same runs for the cycle counts, and
the project's scripts on the same databases (`runs/23_release.rst`). Release 1.0's figures are in run 19
(`runs/19_release.rst`).

| target (specification) | limit | sized outline (`sized_eco3`) | reduced outline (`reduced_eco`) |
|---|---|---|---|
| setup, `clk` 8.695 ns | slack >= 0, every corner | +0.349 ns at the slow corner, TNS 0 | +0.343 ns, TNS 0 |
| hold, both modes | slack >= 0, every corner | +0.114 slow, +0.066 typical, +0.033 fast (ns) | +0.162, +0.092, +0.049 (ns) |
| slew, capacitance, fanout, clock pin slew | Liberty and SDC limits, 150 ps | met (electrical 19 of 19, clocks 16 of 16) | met (the same) |
| sustained frame interval | 3,200 cycles | 2,061 cycles | 2,061 cycles |
| list of eight | 18,000 cycles | 6,250 cycles | 6,250 cycles |
| size | about 31,000 cells (bar 62,000) | 24,115 after synthesis; 37,302 routed, without fill | 37,503 routed |
| die area | at most 6,943,500 um2 | 6,943,428 um2 | 6,943,428 um2 |
| utilization over the L | 42% sized, 48% reduced, at RTL freeze | 41.3% (release 1.0: 42.3%) | 47.2% (48.3%) |
| static IR drop | 3% per rail | 0.15% VDD, 0.07% VSS (sign-off's `ir`) | 0.15% VDD, 0.07% VSS |
| power | at most 59.9 mW (goal of release 1.1) | 42.09 mW, workload, typical corner | 42.24 mW |
| router markers, antennas | 0 | 0, clean | 0, clean |
| LVS | clean | 12 of 12 | 12 of 12 |
| DRC | clean | main deck 0 markers (3 of 3); extra rules: open, latch-up and general front-end parts at the time-out in the whole run (run 24, 8a86c28), the other four 0 markers; `make drc-latchup` 0 markers | the same (run 24); `make drc-latchup` 0 markers |
| gate-level bench, RTL match, equivalence | pass | 24 of 24, 6 of 6, 6 of 6 | the same; equiv against the sized netlist, scan included |
| frozen against the sized database | logic, pin order, outline, pins but `sym_*` | | pass, 5 of 5: 0 changes in logic, pin order, outline and pins but the symbol pins |
| scan | 4 chains in `clk`, 1 in `ring_clk` | 1,382 flops in each of chains 0 to 3 and 135 in chain 4 shift clean | the same |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 26 of 30, 15 of 20; 100% lines, 99.2% branches | the same |
| abstract | the L, nothing in the notch or on TopMetal2 | pass (`scripts/check_abstract.py`) | pass |
| pins against the sized outline | north and west unchanged | | pass, symbol pins moved 690.24 um (`scripts/compare_pins.py`) |
| hand-off views | rebuilt equal to the committed | pass (`rebuilt`, `make handoff-check`) | pass |

The utilization targets fixed the outlines at RTL freeze; release 1.1 keeps both outlines, so
utilization fell with the cells' area (671,484 um2 against 721,291; `scripts/check_floorplan.py`). The worst setup path,
+0.349 ns, runs from the walk's stack entry register into a stack slot's clock gate enable
(`u_walk.stack_entry[31]` to `u_stack.g_slot[19].u_gate`), as in release 1.0. The reduced
outline's ECO cost 0.006 ns of it. CI (`.ci/run` from a clean clone of 5305bbb with an empty
HOME) passed in 1,235 seconds: the model's tests, bench 16 of 16, coverage 3 of 3, mutants 2 of
2, the four-state and latch-up bad cases, release 1.2's patched copy (its model's 29 tests, bench
16 of 16, coverage 3 of 3, mutants open on the `tool:` row, four-state run), and the placement's
checks.

### Open

- **Release 1.2 is not signed off.** Its release runs (run 27, at 3f3c845) are open on sign-off's
  mutants bar alone: 25 of 30 of the default draw caught against 26, the five survivors
  equivalent by the arguments in the verification notes, one of them (19, `excess_stop` not
  reset) proved equivalent by sign-off itself in a review draw of run 26's RTL. The bar cannot be
  met by a test, and the RTL may not change to remove a mutant; the `tool:` rows of both ECO
  configurations hold it.
- Release 1.1's release runs were not run again on run 27's databases; after its abstracts were
  rebuilt, `signoff run --only rebuilt` of both its configurations passed (4 of 4 each).
- The whole runs of release 1.2's configurations have not run, so no `tool:` row for their DRC's
  latch-up part was added; `make drc-latchup` stands in on both ECO variants (run 27).
  `make signoff` chains release 1.2's ECO after the clock ECO but has not run in one piece with
  it: run 27 ran release 1.1's chain to the clock ECO, then the later steps by their make targets.
- Release 1.1 (2fcbdf9) keeps the crossing faults that release 1.2 mends: a ring reset during the
  core's configuration take after a core reset can leave a mix of configurations, a core reset
  can tear the snapshot that the ring copies, and a ring reset alone can make the ring deliver a
  snapshot from before it as new (`doc/interface.rst` gives release 1.1's bounds in
  parentheses). Its committed abstracts were rebuilt with obstructions over the whole L.
- Release 1.2's crossing tests: in a zero-delay simulation a reset never tears a value, so only
  the two assertions in `lvd_ring.sv` show the configuration and snapshot faults, and
  `excess_reset_config`'s two settings differ in the limit code alone; its sweep meets the take
  by the drift of the two clocks' phases rather than by placing each point. The `core_active`
  term of `snapshot_commit` is redundant, since `snapshot_copy` is cleared while the core is in
  reset: sign-off proved its mutant (27) equivalent in run 27's release runs. It stays in the RTL
  and in the ECO's commit NAND. Release 1.2's
  four-state run leaves the RTL's assertions out, since Icarus has no `$past`. The mends add
  three edges to each crossing (an update's first step on the ninth `clk` edge, counters 11
  `ring_clk` cycles before a capture).
- Release 1.2's function: code 3 (a limit of 128) never ends a list, since no candidate of a list
  of 32 has a score above 70 (design review E10); the empty-stack end of a list is reached by no
  frame with *L* of 24 or more, so coverage does not reach it; no mutant of any draw landed on the
  load of `cfg_hold[15:14]` or on the capture of bits 15:14, which the bench reads back directly;
  the window of an update that meets a frame's first step, in which the frame may take either
  code, is not tested; the bench's vector folder is tied to `build/excess`.
- `signoff/lvd_reduced_excess.toml` freezes against `reduced_eco` without the outline ECO's
  symbol-pin exception: against that start the symbol pins do not move, and sign-off fails an
  exception that matches no change.
- Release 1.2's ECO repairs its own nets only, but its repair buffers (61 and one hold buffer on
  each outline) serve scan enable and reset nets that the new flops joined; the new flops' clocks
  were chosen by distance and load count, not by skew. Its antenna loop in `flow/eco_finish.tcl`
  still runs routing rounds after a repair that found nothing (two of eight minutes each), which
  is left so as not to change release 1.1's ECO stages.

- `make signoff` with the clock ECO in its chain has run in one piece from a clean checkout
  (run 25) through the clock ECO only, and rebuilt run 23's databases there; its own checks,
  views and whole runs were not reached in the session.
- **The whole sign-off runs of release 1.1 are SIGNOFF OPEN** (run 24), each on its one item
  `drc` `run`: the latch-up part of the kit's extra DRC rules (LU.c, LU.c1) has not finished
  within sign-off's time-out on this die in any whole run (`tool:` rows in `signoff/pending`), so
  no whole run has passed. Every other check of both passed. The own check `make drc-latchup`
  stands in for it. In run 19 the general front-end part of the sized outline also reached the
  time-out, and in run 24 that of both outlines.
- The DRC alone on release 1.0's sized GDS (run 21, `runs/21_drc_alone.rst`): with no other
  sign-off run on the machine, the latch-up part and the general front-end part had not finished
  after 304 minutes, at 2.3 GB and 4.4 GB. A whole run that passes therefore does not fit one
  session after the flow, and the whole runs are not signed off because of it.
- Density rules are not checked.
- The Liberty views carry no derate or clock uncertainty; the chip applies its own
  (`doc/integration.rst`, section "Timing views").
- Sign-off's power check weighs each SRAM access kind by its pins' probabilities as if they were
  independent. Counted edge by edge, the metric SRAMs' reads are 4.88 mW where the check gives
  11.41, and their writes 15.87 where it gives 5.16 (`runs/23_power_breakdown.txt`). With every
  SRAM's access kinds counted so and the rest as the check gives it, the sized outline would draw
  about 49 mW, also below the goal of 59.9 mW. That sum is the project's own, not sign-off's.
- Sign-off holds about 7 GB a run, and the DRC's parts of a whole run about 9 GB more: three
  runs side by side were killed by the kernel here (run 17), so at most two whole runs, or one
  whole and one release run, go together on this machine.
- Weaknesses found and listed: mutant survivors judged equivalent or timing-only, each with its
  argument in the verification notes, section "Mutant survivors" (among them bit 9 of the walk's
  excess count, which no input reaches, and the candidate store's held address, whose argument
  rests on an assertion that the bench holds and that was not proved); the bench's register check
  lets a frame length below 24 read back as 24 (release 1.2's patched bench checks it); the
  empty-stack end of a list is reached by no vector; the scan shift bench checks shifting only, with zero-delay cells; the ECOs' step that
  puts a delay cell at each hold endpoint that repair_timing leaves found none in runs 14 to 23
  and was exercised only in a trial session on run 13's database; the latch-up check's bad case
  across a tile line (added after run 23) was built on a layout of two tiles, read from KLayout's
  debug output, and not on the die's grid of tiles; the flow's stages took longer
  in run 23 than in run 19, which was not traced; the two walk flops that synthesis no longer
  keeps are explained by reading the RTL, and `equiv` passes, but the synthesis step that removed
  them was not traced; the clock ECO gives all nine far-load buffers `sg13g2_buf_16`, although
  one had failed, and the outline ECO's own far-load split (`outline_clock_buffer_*`, none in run
  23) still copies the tree's `sg13g2_buf_8` and is not resized by it.
- Repeated code not mended: the far-load clock split and the residual hold step stand in both
  `flow/eco.tcl` and `flow/outline_eco.tcl`, and the antenna rounds of routing and the fill in
  both `flow/eco_finish.tcl` (moved from `flow/eco.tcl` unchanged) and `flow/outline_eco.tcl`
  (the base ECO is kept as the frozen design ran it);
  the notch blockage is found by the same loop in `flow/macros.tcl`, `flow/pins.tcl` and
  `flow/abstract.tcl`; the notch rounding is written in Tcl and in Python; the excess ECO's
  search for the nearest leaf and for the nearest chain flop is written twice in
  `flow/excess_eco.tcl`, and its sign-off targets in `eco/excess.mk` repeat those of the
  Makefile for release 1.1's variants.

## Hand-off

`make handoff HANDOFF_VARIANT=sized_eco3` (or `reduced_eco`) builds each outline's views under
`build/handoff/`: GDS, the L-shaped LEF abstract, Liberty at the slow and the fast corner (one
corner a session, from constraints without driving cells), the gate-level netlist, SPEF of both
corners, stand-alone SDC by mode and corner, and a pin table. The abstracts, Liberty files and
pin tables are committed under `views/sized/` and `views/reduced/`, and each configuration's
`[[rebuilt]]` holds them to a rebuild. `doc/integration.rst` is the note for the chip's top level.

## Layout of the repository

| folder | contents |
|---|---|
| `eco/` | release 1.2's change as patches of the RTL, model, testbench, vectors and `design.json` (`excess.patch`, the excess limit, and `crossing.patch`, the crossing mends, applied in that order to `build/excess` by `make excess-copy`), and its make targets (`excess.mk`) |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the floorplan (`floorplan.rst`), the integration note (`integration.rst`), the design review (`design_review.rst`) and the testbench with its mutant survivors (`verification.rst`) |
| `rtl/` | SystemVerilog, one module per file, with the SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | the Python reference model and the generator of the bench's vectors |
| `tb/` | the self-checking testbench |
| `tests/` | the model's tests, the vectors (`tests/cases`, generated by `model/gen_cases.py`) and the faults that sign-off plants (`tests/faults`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration, the outlines, hook scripts, the timing ECO, the outline ECO (`outline_eco.tcl`), the abstract and the hand-off views (`handoff.mk`, `timing_view.tcl`, `integration_sdc.tcl`) |
| `scripts/` | the floorplan check, the flow-log check, the four-state and scan shift simulations, the IR drop check, the latch-up DRC check and its bad case, the duty probe's build, the power breakdown and estimate, the abstract's cut and check, the pin comparison of the two outlines, the pin table, the layout picture, and the comparison of two builds of a variant |
| `signoff/` | the sign-off configurations (`lvd.toml`, `lvd_reduced.toml`; release 1.2's `lvd_excess.toml` and `lvd_reduced_excess.toml`, with their shared settings in `lvd_excess_common.toml`; settings of all in `lvd_common.toml`, DRC alone with longer time-outs in `lvd_drc.toml`), the locked limits and the pending list |
| `views/` | the committed hand-off views of both outlines, written by `make handoff-commit`: release 1.1's in `sized/` and `reduced/`, release 1.2's in `sized_excess/` and `reduced_excess/` |
| `runs/` | the table of flow runs (`runs.csv`), a record of each run that decided something, excerpts of sign-off logs, and `signoff.csv`, which `signoff run --record` writes |

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and GNU make.

## Use

| command | what it does |
|---|---|
| `make test` | the model's tests, `signoff run signoff/lvd.toml --only lock,design,bench,coverage,mutants`, the four-state simulation and its bad case, and the latch-up check's bad cases; then the same for release 1.2's patched copy (`make test-excess`: its model's tests, `signoff run signoff/lvd_excess.toml --only lock,design,bench,coverage,mutants` and its four-state run) |
| `make place` | the flow through placement, under `build/flow` |
| `make ci` | what CI runs: `make test`, the flow through placement from a clean start, its log and floorplan checks, and `signoff run --early` on the placed database |
| `make signoff` | both outlines from a clean start of their variants: the sized outline to GDS, two timing ECO rounds against sign-off's extraction, the outline ECO, the clock ECO on both outlines (release 1.1), the excess ECO on both (release 1.2), the project's own checks and the views of all four, release 1.1's release runs, and the whole sign-off runs of release 1.2's two configurations side by side (hours; outside CI) |
| `make excess-eco` | release 1.2: the patched copy's synthesis, then `flow/excess_eco.tcl` with `flow/crossing_eco.tcl` on `sized_eco3` and `reduced_eco` (variants `sized_excess` and `reduced_excess`) |
| `make excess-paths` | the worst paths through the excess ECO's cells of a routed variant, with sign-off's extraction |
| `make signoff-run` | `signoff run --record` on a built variant (`signoff/lvd_reduced.toml` for `reduced_eco`) |
| `make outline-eco` | the reduced outline from the sized outline's routed database |
| `make clock-eco-both` | the clock ECO (`flow/clock_split_eco.tcl`): the timing ECO's far-load clock buffers become `sg13g2_buf_16`, on `sized_eco2` and `reduced` (variants `sized_eco3` and `reduced_eco`) |
| `make abstract` | the L-shaped abstract of a routed variant, obstructed over the whole L on Metal1 to TopMetal1, and its check with its two bad cases |
| `make compare-pins` | the reduced outline's pins against the sized outline's |
| `make drc-latchup` | the latch-up rules LU.c and LU.c1 of the kit's extra DRC rules on a routed variant, flat in tiles, and the check's bad cases (`make drc-latchup-bad`: one inside a tile, one across a tile line) |
| `make handoff`, `make handoff-check` | a variant's hand-off views, and their check |
| `make duty` | each unit's duty, the memories' access kinds and every clock gate's enable count on the workload run, in `build/duty/workload.txt` |
| `make power-breakdown SIGNOFF_POWER=DIR` | power of a sign-off power run by group, memory access kind and unit |

The test command is `make ci`, which `.ci/run` calls with four threads a job. `build/` may be a
link to a cache folder; everything in it is rebuilt from the committed files.
