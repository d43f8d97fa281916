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
straps red, pins blue). `doc/layout_reduced.png` shows the reduced outline.

## Status

**Signed off (release).** `signoff run signoff/lvd.toml --release` on the routed sized outline
(flow variant `sized_eco2`) ends `SIGNOFF PASS lvd: 31 passed; not applicable: frozen, rebuilt,
levels` (run 15, commit 26b8826, `runs/15_release.txt`). At a release, sign-off leaves the kit's
extra DRC rules out for a design of over 10,000 cells; the main deck found 0 markers. The whole
run without `--release` (run 15, `runs/15_signoff.txt`) passed every check but DRC, whose two
longest extra-rule parts (latch-up LU.c and LU.c1, and the general front-end rules) had not
finished within the 180-minute time-out on the first estimate's 6.3 mm2 die (run 14) and were
stopped after 125 minutes on this one; the other four parts found 0 markers. The
density rules are not checked (sign-off's `decks.density` is off, and the block has no fill
beyond filler cells).

RTL freeze is declared at commit 7802fc6: the routed runs called for no RTL change, and later
RTL changes need a reason from a report, a review or a failing test.

### Outline

The outline is sized for 42% over the L at the routed cell area of run 12, with a 2:1 bounding
box and a quarter notch (`flow/outline_sized.mk`, `doc/floorplan.rst`):

| item | value |
|---|---|
| die | 3,710.88 x 1,871.10 um = 6,943,428 um2 |
| core | 10.08 to 3,700.80 x 11.34 to 1,859.76 um |
| notch | x < 1,855.68 um, y < 937.44 um |
| L core area | 5,112,791 um2 |
| reduced outline | the notch's east edge 690.24 um further east (x < 2,545.92 um), one eighth of the L |

All ten memories sit where the plan's table puts them, derived from the core and the notch; none
lies in the strip that the reduced outline gives up. The first estimate of the outline (die
3,540 x 1,780.38 um) remains as flow variant `base` for runs 01 to 14.

### Figures

Layout figures come from run 15 (`runs/15_sized.rst`, variant `sized_eco2`, commit 413ca28),
judged by `signoff run signoff/lvd.toml -D variant=sized_eco2`; the release run is `runs/15_release.txt` (commit 26b8826).
Bench figures come from the bench check of the same run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, `clk` 8.695 ns | slack >= 0, every corner | +0.120 ns at the slow corner, TNS 0 | 15 |
| hold, both modes | slack >= 0, every corner | +0.148 ns slow, +0.099 ns typical, +0.062 ns fast | 15 |
| slew, capacitance, fanout, clock pin slew | Liberty and SDC limits, 150 ps | met | 15 |
| sustained frame interval | 3,200 cycles | 2,061 cycles | 15, bench `+test=workload` |
| list of eight | 18,000 cycles | 6,250 cycles | 15, bench `+test=list8` |
| size | about 31,000 cells | 24,643 after synthesis; 37,970 routed, without fill | 15 |
| utilization over the L | 42% at RTL freeze | 42.3% (721,197 um2 of cells, 1,439,951 um2 of memories) | 15, `scripts/check_floorplan.py` |
| static IR drop | 3% per rail | 0.26% VDD, 0.10% VSS | 15, `scripts/ir_drop.py` |
| power | none set | 70.45 mW on the workload, typical corner | 15 |
| global route overflow, router markers, antennas | 0 | 0, 0, clean | 15 |
| LVS | clean | clean (12 of 12 items) | 15 |
| DRC | clean | 0 markers: main deck at the release run; 4 of 6 extra-rule parts, the other two not finished (see Open) | 15 |
| gate-level bench, RTL match, equivalence | pass | 24 of 24, 6 of 6, 6 of 6 | 15 |
| scan | 4 chains in `clk`, 1 in `ring_clk` | all five shift 4,000 bits clean (`scripts/scan_shift.sh`) | 15 |
| mutants | 26 of 30, 14 of 20 | pass (26 of 30, 14 of 20) | 15 |
| coverage | 90% lines and branches | 100% lines, 99.2% branches | 15 |
| abstract | the L, nothing in the notch or on TopMetal2 | pass (`scripts/check_abstract.py`) | 15 |
| reduced outline's pins | north, west and east unchanged | pass, symbol pins moved 690.24 um (`scripts/compare_pins.py`) | 16 |

Run 14 took the first estimate's outline (variant `base_eco2`) through the same two ECO rounds
and a whole sign-off run: every check passed but DRC, whose two longest extra-rule parts timed
out at 180 minutes (`runs/14_estimate_signoff.rst`). Run 16 built the reduced outline
(`reduced_eco2`): all 22 layout checks of sign-off pass, LVS among them, at 48.0% over its L;
its DRC was not run (`runs/16_reduced.rst`).

### Open

- DRC with the kit's extra rules (`signoff/pending`, row `lvd:drc:run`): the latch-up part
  (LU.c, LU.c1) and the general front-end part did not finish within 180 minutes on the first
  estimate's die (run 14) and were stopped after 125 minutes on the sized one (run 15).
  `patience = 2` in `signoff/lvd.toml` now allows 360 minutes; a whole run without `--release`
  that lets them finish has not been made. The release run of commit 26b8826 passed without this
  row; since a release leaves these rules out, the row has nothing to cover there and must come
  out before the next release.
- The reduced outline (run 16) passes all 22 layout checks of sign-off, the pin comparison and
  the abstract check, but its DRC and a whole sign-off run are not run.
- Timing views for the chip (Liberty for each corner, one corner a session) are not built.
- `make signoff` has not been run end to end from a clean start; its steps were run one by one
  (runs 15 and 16 record the commands).
- The locked planned size of 62,000 cells is twice the specification's estimate of about 31,000
  (`signoff/pending`, row `locked-cells-limit`): the size check is judged against the looser bar.
- Setup slack of the sized outline is +0.120 ns at the slow corner, on the path from `u_crc.busy`
  into the stack.
- Weaknesses found and listed: mutant survivors judged equivalent or timing-only (among them bit 9
  of the walk's excess count, which no input reaches); the empty-stack end of a list is reached by
  no vector; the scan shift bench checks shifting only, with zero-delay cells; the ECO's step that puts
  a delay cell at each hold endpoint that repair_timing leaves found none in runs 14 to 16, and
  was exercised only in a trial session on run 13's database (70 cells).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the floorplan (`floorplan.rst`) and the design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file, with the SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | the Python reference model and the generator of the bench's vectors |
| `tb/` | the self-checking testbench |
| `tests/` | the model's tests and the vectors (`tests/cases`, generated by `model/gen_cases.py`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration, the outlines (`outline_sized.mk`, `outline_reduced.mk`, `outline_estimate.mk`), hook scripts, the timing ECO and the abstract |
| `scripts/` | the floorplan check, the flow-log check, the four-state and scan shift simulations, the IR drop check, the abstract's cut and check, the pin comparison of the two outlines and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of flow runs (`runs.csv`), a record of each run that decided something, excerpts of sign-off logs, and `signoff.csv`, which `signoff run --record` writes |

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator 5, KLayout, Python 3 with pytest, and GNU make.

## Use

| command | what it does |
|---|---|
| `make test` | the model's tests, then `signoff run signoff/lvd.toml --only lock,design,bench,coverage,mutants` |
| `make place` | the flow through placement, under `build/flow` |
| `make ci` | what CI runs: `make test`, the flow through placement from a clean start, its log and floorplan checks, and `signoff run --early` on the placed database |
| `make signoff` | the level from a clean start to GDS, two timing ECO rounds against sign-off's extraction, the project's own checks and the whole sign-off run (hours; outside CI; `FLOW_VARIANT=reduced` for the reduced outline) |
| `make signoff-run` | `signoff run signoff/lvd.toml -D variant=$(FLOW_VARIANT) --record` on a built variant (`sized_eco2` is the configuration's default) |
| `make abstract` | the L-shaped abstract of a routed variant and its check |
| `make compare-pins` | the reduced outline's pins against the sized outline's |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link to a cache folder;
everything in it is rebuilt from the committed files.
