# lvd: Bressay list Viterbi decoder

`lvd` decodes the CCSDS rate-1/2, K=7 convolutional code with a tree-trellis list search. A
forward pass of 64 add-compare-select cells stores every state's metric at every step in eight
512x64 SRAMs. A backward search then produces candidate paths in exact likelihood order, each
checked by CRC-16, and the first passing candidate leaves on an 8-bit AXI4-Stream. The block is
built in IHP SG13G2 at 115 MHz as one flat level with ten SRAMs, in an L-shaped outline with a
notch for the demodulator at its southwest corner.

![routed layout](doc/layout.png)

The picture is the routed design in the outline sized at RTL freeze, flow variant `sized_eco2`
(memories grey, standard cells green, the notch pink, Metal5 straps and wires gold, TopMetal1
straps red, pins blue). `doc/layout_reduced.png` shows the reduced outline, which gives the chip
a strip along the notch's east edge. Run 19 rebuilt both layouts exactly as the pictures show
them (`runs/19_release.rst`).

## Status

**Release 1.0 is commit 13f0931**, and `make signoff` at that commit rebuilds it. At that commit, with the databases of run 19,
`signoff run signoff/lvd.toml --release` on the sized outline ends `SIGNOFF PASS lvd: 32
passed; not applicable: frozen, levels`, and `signoff run signoff/lvd_reduced.toml --release` on
the reduced outline ends `SIGNOFF PASS lvd_reduced: 33 passed; not applicable: levels` (`runs/19_release.txt`).

Run 19 is one `make signoff FLOW_VARIANT=sized NUM_CORES=8` of both outlines from a clean
checkout of commit 8472e8a, with no restart. Before its whole sign-off runs it was paused for
8 minutes while its checkout was moved forward to 13f0931. That commit changes the bench, the
notes, the pending rows and the own checks, and no input of the flow.

The whole runs of run 19, which include the kit's extra DRC rules, ended as follows:

| configuration | whole run (commit 13f0931) |
|---|---|
| `signoff/lvd.toml`, sized outline | `SIGNOFF OPEN lvd (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record` |
| `signoff/lvd_reduced.toml`, reduced outline | `SIGNOFF OPEN lvd_reduced (not signed off): 31 passed; open: drc; not applicable: levels, record` |

The one open item of each is the DRC's run, held open by the latch-up part of the extra rules
(LU.c, LU.c1), which sign-off runs flat on one core. It has never finished on this 6.9 mm2 die: it was stopped at its
180-minute time-out in runs 14, 17 and 19, and alone on the machine it had not finished after
304 minutes (run 21). The pending list keeps a `tool:` row for it on each
configuration. The project's own check `make drc-latchup` stands in: it runs the kit's two rules
flat in tiles on four threads and found 0 markers on both outlines of run 19 in 20 and 18
minutes, and it fails on a drawn butted tie that runs past its rule. The main deck and four
other extra parts found 0 markers on both outlines. The general front-end part found 0 markers
on the reduced outline. On the sized outline it was still running at the time-out, beside the
release runs, and ended without a result. In run 17 it had finished in 159 minutes with 0
markers on a GDS that differs from run 19's only in its date records. The density rules are
not checked.

### Release 1.1, in progress

Release 1.1 brings the workload's power to at most 59.9 mW on both outlines (a `[[goal]]` on
`power_mw` in `signoff/lvd_common.toml`) at the same function, targets and outlines. Run 20
broke release 1.0's 70.45 mW down by group and unit (`runs/20_power_breakdown.rst`, `make
power-breakdown`). Three causes were fixed, each with its review row in `doc/design_review.rst`
(P1 to P4):

| cause (release 1.0, sign-off's power check) | mW | change |
|---|---|---|
| each walk step enabled all eight metric SRAMs, of which it needs one | 20.46 of reads, and writes weighed by the enable | the walk enables the one or two SRAMs that can hold its step's pair (`rtl/lvd_walk.sv`) |
| the tree builder built the clock tree of `sg13g2_buf_16` alone | 18.88 | `CTS_BUF_LIST` of `sg13g2_buf_4` and `sg13g2_buf_8` (`flow/config.mk`) |
| the candidate table's 448 registers were clocked every cycle | 2.22 | one clock gate a rank (`rtl/lvd_cand_table.sv`) |

Run 22 took the changed design through the flow to GDS (commit 5a60691, `runs/22_power_flow.rst`).
An own estimate on that database with run 20's activity, adjusted to the new enables, gives
42.5 mW where the same method gives 70.0 mW for release 1.0. These are not sign-off's figures:
the ECO rounds, the reduced outline, the views and both sign-off runs of release 1.1 are still to
run. The bench's twelve runs pass on the new RTL with release 1.0's cycle counts (2,061 and
6,250), and the cycle counts, ports and registers are unchanged. CI (`.ci/run` from a clean
clone of eda55f6 with an empty HOME) passed with the new RTL: sign-off's bench 16 of 16,
coverage 3 of 3, and mutants at 86.7% and 75% of the control mutants, release 1.0's 26 of 30 and
15 of 20.

The Liberty views now leave out the resets' arcs (`doc/integration.rst`, "Timing views"); the
committed views are those of release 1.0 until the views of release 1.1 are rebuilt, so the
`rebuilt` check and `make handoff-check` fail on them until then.

RTL freeze is declared at commit 7802fc6: the routed runs called for no RTL change, and later
RTL changes need a reason from a report, a review or a failing test.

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

Figures come from run 19 (flow at commit 8472e8a): the release runs at commit 13f0931 for
sign-off's figures, the bench
check of the same runs for the cycle counts, and the project's scripts on the same databases
(`runs/19_release.rst`). They equal those of runs 17 and 18, whose databases run 19 rebuilt
exactly.

| target (specification) | limit | sized outline (`sized_eco2`) | reduced outline (`reduced`) |
|---|---|---|---|
| setup, `clk` 8.695 ns | slack >= 0, every corner | +0.363 ns at the slow corner, TNS 0 | +0.335 ns, TNS 0 |
| hold, both modes | slack >= 0, every corner | +0.148 slow, +0.099 typical, +0.062 fast (ns) | the same |
| slew, capacitance, fanout, clock pin slew | Liberty and SDC limits, 150 ps | met | met |
| sustained frame interval | 3,200 cycles | 2,061 cycles | 2,061 cycles |
| list of eight | 18,000 cycles | 6,250 cycles | 6,250 cycles |
| size | about 31,000 cells (bar 62,000) | 24,643 after synthesis; 37,974 routed, without fill | 38,106 routed |
| die area | at most 6,943,500 um2 | 6,943,428 um2 | 6,943,428 um2 |
| utilization over the L | 42% sized, 48% reduced | 42.3% | 48.3% |
| static IR drop | 3% per rail | 0.26% VDD, 0.10% VSS | 0.26% VDD, 0.10% VSS |
| power | none set | 70.45 mW, workload, typical corner | 70.57 mW |
| router markers, antennas | 0 | 0, clean | 0, clean |
| LVS | clean | 12 of 12 | 12 of 12 |
| DRC | clean | main deck 0 markers; extra rules see Status; `make drc-latchup` 0 markers | the same |
| gate-level bench, RTL match, equivalence | pass | 24 of 24, 6 of 6, 6 of 6 | the same; equiv against the sized netlist, scan included |
| frozen against the sized database | logic, pin order, outline, pins but `sym_*` | | pass; 8 cells added, 202 moved, 697 nets rerouted |
| scan | 4 chains in `clk`, 1 in `ring_clk` | 1,383, 1,382, 1,383, 1,382 and 135 flops shift clean | the same |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 26 of 30, 15 of 20; 100% lines, 99.2% branches | the same |
| abstract | the L, nothing in the notch or on TopMetal2 | pass (`scripts/check_abstract.py`) | pass |
| pins against the sized outline | north and west unchanged | | pass, symbol pins moved 690.24 um (`scripts/compare_pins.py`) |
| hand-off views | rebuilt equal to the committed | pass (`rebuilt`, `make handoff-check`) | pass |

The worst setup path of run 15 (+0.120 ns, `u_crc.busy` into the stack) ran through X1 drivers
on about 600 um of wire between the CRC unit and the stack. The ECO now repairs setup to a
margin of 0.3 ns against sign-off's extraction, before it splits far clock loads; the path was
sized up and the worst slack is +0.363 ns, on a stack clock gate's enable. The reduced outline's
ECO cost 0.028 ns of it. CI (`.ci/run` from a clean clone with an empty HOME, the bench and the
placement side by side at four threads each) passed at commit 13f0931 in 7.9 minutes, beside the
whole runs' DRC; at commit a212b5f, on an idle machine, it took 5.2 minutes.

### Open

- The latch-up part of the kit's extra DRC rules (LU.c, LU.c1) has not finished within sign-off's
  time-out on this die in any whole run (`tool:` rows in `signoff/pending`), so neither whole run
  passes. The own check `make drc-latchup` stands in for it. In run 19 the general front-end part
  of the sized outline also reached the time-out.
- Density rules are not checked.
- The Liberty views carry no derate or clock uncertainty; the chip applies its own
  (`doc/integration.rst`, section "Timing views"). The committed views of release 1.0 still give
  the resets setup arcs, which the view writer now leaves out.
- Release 1.1 is not signed off: its ECO rounds, reduced outline, views, bench on the netlist,
  coverage, mutants and sign-off runs have not run (run 22). The flow's netlist has 5,663 scan
  flops against 5,665, since synthesis no longer keeps two bits of the walk's branch metric
  registers; the cause was not traced. The verification note on mutant 19 no longer holds for
  the new RTL (design review P3).
- The DRC alone on release 1.0's sized GDS (run 21, `runs/21_drc_alone.rst`): with no other
  sign-off run on the machine, the latch-up part and the general front-end part had not finished
  after 304 minutes, at 2.3 GB and 4.4 GB. A whole run that passes therefore does not fit one
  session after the two hours of the flow, and the whole runs are not signed off because of it.
- Sign-off holds about 7 GB a run, and the DRC's parts of a whole run about 9 GB more: three
  runs side by side were killed by the kernel here (run 17), so at most two whole runs, or one
  whole and one release run, go together on this machine.
- Weaknesses found and listed: mutant survivors judged equivalent or timing-only, each with its
  argument in the verification notes, section "Mutant survivors" (among them bit 9 of the walk's
  excess count, which no input reaches, and the candidate store's collision hold, which only an
  assertion sees with the kit's model); the bench's register check lets a frame length below 24
  read back as 24; the empty-stack end of a list is reached by no vector; the scan shift bench
  checks shifting only, with zero-delay cells; the ECOs' step that puts a delay cell at each hold
  endpoint that repair_timing leaves found none in runs 14 to 19 and was exercised only in a trial
  session on run 13's database; the outline ECO moves 203 cells by its own count
  and sign-off's frozen check counts 202, a difference not traced; the latch-up check's bad case
  lies inside one tile, so no failing input crosses a tile's edge.
- Repeated code not mended: the far-load clock split and the residual hold step stand in both
  `flow/eco.tcl` and `flow/outline_eco.tcl` (the base ECO is kept as the frozen design ran it);
  the notch blockage is found by the same loop in `flow/macros.tcl`, `flow/pins.tcl` and
  `flow/abstract.tcl`; the notch rounding is written in Tcl and in Python.

## Hand-off

`make handoff HANDOFF_VARIANT=sized_eco2` (or `reduced`) builds each outline's views under
`build/handoff/`: GDS, the L-shaped LEF abstract, Liberty at the slow and the fast corner (one
corner a session, from constraints without driving cells), the gate-level netlist, SPEF of both
corners, stand-alone SDC by mode and corner, and a pin table. The abstracts, Liberty files and
pin tables are committed under `views/sized/` and `views/reduced/`, and each configuration's
`[[rebuilt]]` holds them to a rebuild. `doc/integration.rst` is the note for the chip's top level.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the floorplan (`floorplan.rst`), the integration note (`integration.rst`), the design review (`design_review.rst`) and the testbench with its mutant survivors (`verification.rst`) |
| `rtl/` | SystemVerilog, one module per file, with the SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | the Python reference model and the generator of the bench's vectors |
| `tb/` | the self-checking testbench |
| `tests/` | the model's tests and the vectors (`tests/cases`, generated by `model/gen_cases.py`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration, the outlines, hook scripts, the timing ECO, the outline ECO (`outline_eco.tcl`), the abstract and the hand-off views (`handoff.mk`, `timing_view.tcl`, `integration_sdc.tcl`) |
| `scripts/` | the floorplan check, the flow-log check, the four-state and scan shift simulations, the IR drop check, the latch-up DRC check and its bad case, the duty probe's build, the power breakdown and estimate, the abstract's cut and check, the pin comparison of the two outlines, the pin table and the layout picture |
| `signoff/` | the sign-off configurations (`lvd.toml`, `lvd_reduced.toml`, shared settings in `lvd_common.toml`, DRC alone with longer time-outs in `lvd_drc.toml`), the locked limits and the pending list |
| `views/` | the committed hand-off views of both outlines, written by `make handoff-commit` |
| `runs/` | the table of flow runs (`runs.csv`), a record of each run that decided something, excerpts of sign-off logs, and `signoff.csv`, which `signoff run --record` writes |

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and GNU make.

## Use

| command | what it does |
|---|---|
| `make test` | the model's tests, then `signoff run signoff/lvd.toml --only lock,design,bench,coverage,mutants` |
| `make place` | the flow through placement, under `build/flow` |
| `make ci` | what CI runs: `make test`, the flow through placement from a clean start, its log and floorplan checks, and `signoff run --early` on the placed database |
| `make signoff` | both outlines from a clean start of their variants: the sized outline to GDS, two timing ECO rounds against sign-off's extraction, the outline ECO, the project's own checks, the views, and the whole sign-off runs of both outlines side by side (hours; outside CI) |
| `make signoff-run` | `signoff run --record` on a built variant (`signoff/lvd_reduced.toml` for `reduced`) |
| `make outline-eco` | the reduced outline from the sized outline's routed database |
| `make abstract` | the L-shaped abstract of a routed variant and its check |
| `make compare-pins` | the reduced outline's pins against the sized outline's |
| `make drc-latchup` | the latch-up rules LU.c and LU.c1 of the kit's extra DRC rules on a routed variant, flat in tiles, and the check's bad case |
| `make handoff`, `make handoff-check` | a variant's hand-off views, and their check |
| `make duty` | each unit's duty, the memories' access kinds and every clock gate's enable count on the workload run, in `build/duty/workload.txt` |
| `make power-breakdown SIGNOFF_POWER=DIR` | power of a sign-off power run by group, memory access kind and unit |

The test command is `make ci`, which `.ci/run` calls with four threads a job. `build/` may be a
link to a cache folder; everything in it is rebuilt from the committed files.
