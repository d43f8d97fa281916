SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
# sized: the outline sized at RTL freeze, the design's; base: the first estimate (runs 01 to 14)
FLOW_VARIANT ?= sized
# the outline, as flow/config.mk chooses it
LVD_OUTLINE ?= $(if $(filter reduced%,$(FLOW_VARIANT)),reduced,$(if $(filter sized%,$(FLOW_VARIANT)),sized,estimate))
outline := flow/outline_$(LVD_OUTLINE).mk
# the reduced outline is made only by the ECO on the sized outline's routed database (outline-eco)
ifeq ($(LVD_OUTLINE),reduced)
ifneq ($(filter synth floorplan gp place cts route finish gds redo-synth redo-floorplan redo-place redo-cts redo-route redo-finish redo-grt redo-detail-route ci-place,$(MAKECMDGOALS)),)
$(error the reduced outline comes from make outline-eco on the sized outline, not from synthesis)
endif
endif
export FLOW_HOME PDK_ROOT

flow_dir := $(CURDIR)/build/flow
results := $(flow_dir)/results/ihp-sg13g2/lvd/$(FLOW_VARIANT)
logs := $(flow_dir)/logs/ihp-sg13g2/lvd/$(FLOW_VARIANT)
reports := $(flow_dir)/reports/ihp-sg13g2/lvd/$(FLOW_VARIANT)
objects := $(flow_dir)/objects/ihp-sg13g2/lvd/$(FLOW_VARIANT)

# the stock flow's make file is not safe for parallel jobs: it runs serially under make -j
orfs := env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(flow_dir) \
	FLOW_VARIANT=$(FLOW_VARIANT) LVD_OUTLINE=$(LVD_OUTLINE) NUM_CORES=$(NUM_CORES)

# an openroad script in the flow's environment
orfs_tcl = $(orfs) vars >/dev/null && cd $(flow_dir) && source $(objects)/vars.sh 2>/dev/null && \
	SCRIPTS_DIR=$(FLOW_HOME)/scripts openroad -no_init -threads $(NUM_CORES) -exit

sram_lefs := $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
	--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
site_lef := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
kit_lefs := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: synth floorplan gp place redo-synth redo-floorplan redo-place report-place grt-check check-logs check-floorplan check-floorplan-bad \
	signoff-early ci-place layout-png clean-flow

# flow stages, each saving its database under build/flow
synth:
	$(orfs) synth

floorplan:
	$(orfs) floorplan

gp:
	$(orfs) 3_3_place_gp

place:
	$(orfs) place

# the stock dependencies miss the hook scripts and the SDC: after changing one, restart its stage
redo-synth:
	$(orfs) clean_synth
	$(orfs) place

redo-floorplan:
	$(orfs) do-floorplan
	$(orfs) place

redo-place:
	$(orfs) do-place

# checks of the placed design
report-place:
	set -o pipefail; $(orfs_tcl) $(CURDIR)/flow/report_place.tcl 2>&1 | tee $(reports)/lvd_place.rpt

# global routing of the placed design, outside CI, for the channels' congestion
grt-check:
	set -o pipefail; $(orfs_tcl) $(CURDIR)/flow/global_route_check.tcl 2>&1 | tee $(reports)/lvd_global_route.rpt

check-logs:
	scripts/check_flow_logs.sh $(logs) $(reports)/lvd_place.rpt

CHECK_STAGE ?= 3_place
check-floorplan:
	openroad -python -no_init scripts/check_floorplan.py --outline $(outline) flow/config.mk $(results)/$(CHECK_STAGE).odb

# the check must fail on a copy of the placed database with a memory moved into the strip
check-floorplan-bad:
	mkdir -p build
	openroad -python -no_init scripts/plant_macro_in_strip.py flow/config.mk $(outline) $(results)/3_place.odb \
		build/check_floorplan_bad.odb
	! openroad -python -no_init scripts/check_floorplan.py --only macros --outline $(outline) flow/config.mk \
		build/check_floorplan_bad.odb > build/check_floorplan_bad.log 2>&1
	grep "FAIL macros: .*outside the strip" build/check_floorplan_bad.log

signoff-early:
	signoff run signoff/lvd.toml -D variant=$(FLOW_VARIANT) --early $(results)/3_place.odb --out build/signoff-early

# CI: the flow through placement from a clean start, then its checks
ci-place: clean-flow
	$(MAKE) place
	$(MAKE) report-place
	$(MAKE) check-logs
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) signoff-early

layout-png:
	$(orfs_tcl) $(CURDIR)/flow/write_def.tcl
	klayout -zz -r scripts/layout_png.py -rd def=$(results)/3_place.def \
		-rd lefs="$(subst --lef ,,$(kit_lefs) $(sram_lefs))" -rd out=$(LAYOUT_PNG)

clean-flow:
	rm -rf $(flow_dir)

# verification
.PHONY: test model-test bench fourstate duty ci

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

bench:
	signoff run signoff/lvd.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff-bench

fourstate:
	scripts/fourstate.sh
	scripts/fourstate.sh --bad > /dev/null

# unit duty and memory access counts of the workload run, in build/duty/workload.txt; the bad case
# must fail on its step count
duty:
	scripts/duty.sh
	mkdir -p build/duty
	! scripts/duty.sh --bad > build/duty/bad.log
	grep -q "^DUTY FAIL: unit.acs_step is zero" build/duty/bad.log

# power of a sign-off power run by group and by unit, with the duty table of the same RTL; the
# bad case drops one instance from the unit table and must fail
SIGNOFF_POWER ?= build/signoff-$(FLOW_VARIANT)
.PHONY: power-breakdown
power-breakdown: duty
	mkdir -p build/power
	openroad -python -no_init scripts/instance_units.py $(SIGNOFF_POWER)/layout/final.odb build/power/units.tsv \
		> build/power/units.log 2>&1 || { tail -5 build/power/units.log; exit 1; }
	python3 scripts/power_breakdown.py $(SIGNOFF_POWER) build/power/units.tsv build/duty/workload.txt \
		> build/power/breakdown.txt
	head -1 build/power/breakdown.txt
	sed '$$d' build/power/units.tsv > build/power/units_bad.tsv
	! python3 scripts/power_breakdown.py $(SIGNOFF_POWER) build/power/units_bad.tsv build/duty/workload.txt \
		> build/power/bad.log 2>&1
	grep -q "has no unit" build/power/bad.log

test: model-test bench fourstate drc-latchup-bad test-excess

# what CI runs on every landing
ci: test ci-place

# clock tree, routing and GDS, each stage saving its database under build/flow
.PHONY: cts route finish gds redo-cts redo-route redo-finish
cts:
	$(orfs) cts

route:
	$(orfs) route

finish:
	$(orfs) finish

gds:
	$(orfs) gds

# restart a stage from the saved database of the one before, without the stock dependency checks
redo-cts:
	$(orfs) do-cts

redo-route:
	$(orfs) do-route

redo-finish:
	$(orfs) do-finish
	$(orfs) do-gds

# global route alone, to judge a change before detailed routing
.PHONY: redo-grt
redo-grt:
	$(orfs) do-5_1_grt

# detailed route, fill and the routed database, from the saved global route
.PHONY: redo-detail-route
redo-detail-route:
	$(orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# figures of a saved stage: make report-stage STAGE=5_1_grt
STAGE ?= 6_final
.PHONY: report-stage
report-stage:
	set -o pipefail; export LVD_STAGE=$(STAGE); $(orfs_tcl) $(CURDIR)/flow/report_stage.tcl 2>&1 | tee $(reports)/lvd_$(STAGE).rpt

# picture of the routed design
.PHONY: layout-png-routed
LAYOUT_PNG ?= doc/layout.png
layout-png-routed:
	klayout -zz -r scripts/layout_png.py -rd def=$(results)/6_final.def \
		-rd lefs="$(subst --lef ,,$(kit_lefs) $(sram_lefs))" -rd out=$(LAYOUT_PNG)

# sign-off: the sized outline (FLOW_VARIANT) from a clean start to GDS, two rounds of the timing
# ECO (variants V_eco and V_eco2), the reduced outline by the outline ECO (reduced), the clock ECO
# of flow/clock_split_eco.tcl on both (V_eco3 and reduced_eco), which is release 1.1, then release
# 1.2's excess ECO on both (V_excess and reduced_excess), the project's own checks and the views of
# all four, the release runs of release 1.1, and the whole sign-off runs of release 1.2's two
# configurations side by side
.PHONY: signoff signoff-run signoff-extract eco-round scan-shift ir-drop
# a clean start for the variant that sign-off builds, its ECO rounds, the reduced outline and their
# sign-off folders; every other variant under build/flow stays
final_sized = $(FLOW_VARIANT)_eco3
final_reduced = reduced_eco
signoff_variants = $(FLOW_VARIANT) $(FLOW_VARIANT)_eco $(FLOW_VARIANT)_eco2 reduced $(final_sized) $(final_reduced) \
	excess_synth $(FLOW_VARIANT)_excess reduced_excess
.PHONY: clean-variant
clean-variant:
	rm -rf $(foreach v,$(signoff_variants),$(foreach d,results logs reports objects,$(flow_dir)/$(d)/ihp-sg13g2/lvd/$(v)) \
		build/signoff-extract-$(v) build/signoff-$(v) build/handoff/$(v))

# each stage's start in build/signoff-stages-$(FLOW_VARIANT).txt
stage_times = build/signoff-stages-$(FLOW_VARIANT).txt
stamp = echo "$(1) $$(date -u +%FT%TZ)" >> $(stage_times)
signoff: clean-variant
	mkdir -p build
	echo "make signoff FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) at $$(git rev-parse --short HEAD)" > $(stage_times)
	$(call stamp,finish)
	$(MAKE) finish
	$(call stamp,eco-round-1)
	$(MAKE) eco-round ECO_FROM=$(FLOW_VARIANT) ECO_VARIANT=$(FLOW_VARIANT)_eco
	$(call stamp,eco-round-2)
	$(MAKE) eco-round ECO_FROM=$(FLOW_VARIANT)_eco ECO_VARIANT=$(FLOW_VARIANT)_eco2
	$(call stamp,outline-eco)
	$(MAKE) outline-eco REDUCED_FROM=$(FLOW_VARIANT)_eco2
	$(call stamp,clock-eco)
	$(MAKE) -j2 clock-eco-both FLOW_VARIANT=$(FLOW_VARIANT)
	$(call stamp,excess-eco)
	$(MAKE) excess-eco FLOW_VARIANT=$(FLOW_VARIANT)
	$(call stamp,own-checks)
	$(MAKE) own-checks FLOW_VARIANT=$(FLOW_VARIANT)
	$(MAKE) own-checks-excess FLOW_VARIANT=$(FLOW_VARIANT)
	$(call stamp,handoff)
	$(MAKE) handoff-both FLOW_VARIANT=$(FLOW_VARIANT)
	$(MAKE) handoff-excess FLOW_VARIANT=$(FLOW_VARIANT)
	$(call stamp,release-runs)
	$(MAKE) release-both FLOW_VARIANT=$(FLOW_VARIANT)
	$(call stamp,signoff-runs)
	$(MAKE) -j2 --output-sync=target signoff-excess-both FLOW_VARIANT=$(FLOW_VARIANT)
	$(call stamp,end)

# the whole runs of both outlines side by side, half the threads each: each holds about 7 GB, and
# the DRC's extra parts run for hours on one core each; a third run beside them ran out of memory
half_cores = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))
.PHONY: signoff-both signoff-both-full signoff-both-reduced
signoff-both: signoff-both-full signoff-both-reduced
signoff-both-full:
	$(call stamp,signoff-run-$(final_sized))
	$(MAKE) signoff-run FLOW_VARIANT=$(final_sized) NUM_CORES=$(half_cores)
	$(MAKE) ir-drop FLOW_VARIANT=$(final_sized)
	$(call stamp,end-$(final_sized))
signoff-both-reduced:
	$(call stamp,signoff-run-reduced)
	$(MAKE) signoff-run FLOW_VARIANT=$(final_reduced) NUM_CORES=$(half_cores)
	$(MAKE) ir-drop FLOW_VARIANT=$(final_reduced)
	$(call stamp,end-reduced)

# the clock ECO on the final sized database and on the reduced outline made from it
.PHONY: clock-eco-both clock-eco-sized clock-eco-reduced
clock-eco-both: clock-eco-sized clock-eco-reduced
clock-eco-sized:
	$(MAKE) eco ECO_FROM=$(FLOW_VARIANT)_eco2 ECO_VARIANT=$(final_sized) ECO_SCRIPT=flow/clock_split_eco.tcl NUM_CORES=$(half_cores)
clock-eco-reduced:
	$(MAKE) eco ECO_FROM=reduced ECO_VARIANT=$(final_reduced) ECO_SCRIPT=flow/clock_split_eco.tcl NUM_CORES=$(half_cores)

# the project's own checks of both outlines
.PHONY: own-checks handoff-both
own-checks:
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan FLOW_VARIANT=$(final_sized) CHECK_STAGE=6_final
	$(MAKE) check-floorplan FLOW_VARIANT=$(final_reduced) CHECK_STAGE=6_final
	$(MAKE) scan-shift FLOW_VARIANT=$(final_sized)
	$(MAKE) scan-shift FLOW_VARIANT=$(final_reduced)
	$(MAKE) fourstate
	$(MAKE) abstract FLOW_VARIANT=$(final_sized)
	$(MAKE) abstract FLOW_VARIANT=$(final_reduced)
	$(MAKE) compare-pins FULL_VARIANT=$(final_sized) REDUCED_VARIANT=$(final_reduced)
	$(MAKE) drc-latchup FLOW_VARIANT=$(final_sized)
	$(MAKE) drc-latchup FLOW_VARIANT=$(final_reduced)

# views of both outlines from sign-off's extraction, ahead of the sign-off runs that hold the
# committed views to them
handoff-both:
	$(MAKE) signoff-extract FLOW_VARIANT=$(final_sized)
	$(MAKE) -j2 handoff-check HANDOFF_VARIANT=$(final_sized) HANDOFF_PARASITICS=build/signoff-extract-$(final_sized)/parasitics
	$(MAKE) signoff-extract FLOW_VARIANT=$(final_reduced)
	$(MAKE) -j2 handoff-check HANDOFF_VARIANT=$(final_reduced) HANDOFF_PARASITICS=build/signoff-extract-$(final_reduced)/parasitics

signoff_out = build/signoff-$(FLOW_VARIANT)
# release 1.2's ECO variants (FLOW_VARIANT sized_excess, reduced_excess) have configurations of their own
signoff_outline_config = $(if $(filter reduced%,$(FLOW_VARIANT)),signoff/lvd_reduced,signoff/lvd)
signoff_config = $(signoff_outline_config)$(if $(findstring _excess,$(FLOW_VARIANT)),_excess).toml
signoff-run:
	signoff run $(signoff_config) -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) --record --out $(signoff_out)

# sign-off's extraction of a routed variant, for the ECO: its slack check may fail (exit 1),
# but the parasitics of both corners must be there
signoff-extract:
	signoff run $(signoff_config) --only slack -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) \
		--out build/signoff-extract-$(FLOW_VARIANT) > build/signoff-extract-$(FLOW_VARIANT).log; test $$? -le 1
	ls build/signoff-extract-$(FLOW_VARIANT)/parasitics/slow_*.spef build/signoff-extract-$(FLOW_VARIANT)/parasitics/fast_*.spef

# one ECO round against sign-off's extraction of ECO_FROM
eco-round:
	$(MAKE) signoff-extract FLOW_VARIANT=$(ECO_FROM)
	$(MAKE) eco ECO_SPEF=$(CURDIR)/build/signoff-extract-$(ECO_FROM)/parasitics

# the shift bench must fail on a copy of the netlist with one chain cut
scan-shift:
	scripts/scan_shift.sh $(FLOW_VARIANT)
	! scripts/scan_shift.sh --bad $(FLOW_VARIANT) > /dev/null

# static drop per rail from the sign-off run, against 3% of the supply
ir-drop:
	python3 scripts/ir_drop.py $(signoff_out)
	! python3 scripts/ir_drop.py tests/cases/ir_drop_over > /dev/null

# abstract of a routed variant: the flow's abstract with the L as its obstructions and its OVERLAP
# outline, then its check, which must fail on the flow's abstract as written and on a copy of the
# abstract whose Metal1 obstructions leave the L's arm over the notch open
.PHONY: abstract
# (a folder of its own: KLayout reads every LEF beside a DEF that it streams)
abstract_dir = $(results)/abstract
abstract:
	mkdir -p $(abstract_dir)
	LVD_ABSTRACT_IN=$(results)/6_final.odb LVD_ABSTRACT_OUT=$(abstract_dir)/lvd_rect.lef openroad -no_init -exit flow/abstract.tcl
	python3 scripts/abstract_lef.py $(abstract_dir)/lvd_rect.lef $$(cat $(abstract_dir)/lvd_rect.lef.notch) $(abstract_dir)/lvd.lef
	python3 scripts/check_abstract.py --site-lef $(site_lef) flow/config.mk $(outline) $(abstract_dir)/lvd.lef
	! python3 scripts/check_abstract.py --site-lef $(site_lef) flow/config.mk $(outline) $(abstract_dir)/lvd_rect.lef > /dev/null
	awk '/^ *OBS/ {obs = 1} obs && /RECT/ && ++n == 2 {next} 1' $(abstract_dir)/lvd.lef > $(abstract_dir)/lvd_open.lef
	! python3 scripts/check_abstract.py --site-lef $(site_lef) flow/config.mk $(outline) $(abstract_dir)/lvd_open.lef > $(abstract_dir)/lvd_open.log
	grep -q "^FAIL the obstructions cover the L on Metal1 " $(abstract_dir)/lvd_open.log
	grep -q "FAIL (1 failed)" $(abstract_dir)/lvd_open.log

# the latch-up rules LU.c and LU.c1 of the kit's extra DRC rules, which sign-off's whole run has
# not finished on this die (signoff/pending), flat in tiles; the check must fail on a drawn
# butted tie that runs past its rule, inside one tile and across a tile line
.PHONY: drc-latchup drc-latchup-bad
latchup_bad = build/latchup-bad
drc-latchup: drc-latchup-bad
	python3 scripts/drc_latchup.py $(results)/6_final.gds build/latchup-$(FLOW_VARIANT) --threads $(NUM_CORES)
drc-latchup-bad:
	mkdir -p $(latchup_bad)
	python3 scripts/latchup_bad_case.py $(latchup_bad)/bad.gds
	! python3 scripts/drc_latchup.py $(latchup_bad)/bad.gds $(latchup_bad) --threads 1 > $(latchup_bad).log
	grep -q "LATCHUP FAIL LU.c: 1 markers" $(latchup_bad).log
	grep -q "LATCHUP FAIL LU.c1: 1 markers" $(latchup_bad).log
	python3 scripts/latchup_bad_case.py $(latchup_bad)/across.gds --across-tile
	! python3 scripts/drc_latchup.py $(latchup_bad)/across.gds $(latchup_bad)/across --threads 1 > $(latchup_bad)-across.log
	grep -q "LATCHUP FAIL LU.c: 1 markers" $(latchup_bad)-across.log
	grep -q "LATCHUP FAIL LU.c1: 1 markers" $(latchup_bad)-across.log

# the reduced outline's pins against the full outline's (design review D5): north, west and east
# pins unchanged, the symbol pins moved with the notch's edge; the comparison of the full outline
# with itself must fail, since its symbol pins do not move
FULL_VARIANT ?= sized_eco3
REDUCED_VARIANT ?= reduced
full_def = $(flow_dir)/results/ihp-sg13g2/lvd/$(FULL_VARIANT)/6_final.def
reduced_def = $(flow_dir)/results/ihp-sg13g2/lvd/$(REDUCED_VARIANT)/6_final.def
.PHONY: compare-pins
compare-pins:
	python3 scripts/compare_pins.py --site-lef $(site_lef) flow/config.mk flow/outline_sized.mk flow/outline_reduced.mk \
		$(full_def) $(reduced_def)
	! python3 scripts/compare_pins.py --site-lef $(site_lef) flow/config.mk flow/outline_sized.mk flow/outline_reduced.mk \
		$(full_def) $(full_def) > /dev/null

# timing ECO: the routed database of ECO_FROM is repaired and routed again in flow variant ECO_VARIANT,
# against sign-off's extraction when ECO_SPEF names its parasitics folder
ECO_FROM ?= sized
ECO_VARIANT ?= sized_eco
ECO_SPEF ?=
eco_from := $(flow_dir)/results/ihp-sg13g2/lvd/$(ECO_FROM)
eco_results := $(flow_dir)/results/ihp-sg13g2/lvd/$(ECO_VARIANT)
eco_logs := $(flow_dir)/logs/ihp-sg13g2/lvd/$(ECO_VARIANT)
.PHONY: eco eco-route redo-report
eco:
	mkdir -p $(eco_results) $(eco_logs) $(flow_dir)/reports/ihp-sg13g2/lvd/$(ECO_VARIANT)
	cp $(eco_from)/6_final.odb $(eco_results)/eco_start.odb
	cp $(eco_from)/6_final.sdc $(eco_results)/eco_start.sdc
	cp $(eco_from)/1_2_yosys.v $(eco_results)/1_2_yosys.v
	cp $(flow_dir)/logs/ihp-sg13g2/lvd/$(ECO_FROM)/3_3_place_gp.log $(eco_logs)/3_3_place_gp.log
	$(MAKE) eco-route FLOW_VARIANT=$(ECO_VARIANT)
	$(MAKE) redo-report FLOW_VARIANT=$(ECO_VARIANT)

# the timing ECO by default; flow/clock_split_eco.tcl for the clock split's buffers (make clock-eco-both)
ECO_SCRIPT ?= flow/eco.tcl
eco-route:
	set -o pipefail; export LVD_ECO_SPEF=$(ECO_SPEF); $(orfs_tcl) $(CURDIR)/$(ECO_SCRIPT) 2>&1 | tee $(logs)/6_0_eco.log

redo-report:
	cp $(results)/6_1_fill.sdc $(results)/6_final.sdc
	$(orfs) do-6_report do-gds

# the reduced outline as an ECO on the sized outline's routed database, and the hand-off views
-include flow/outline_eco.mk
-include flow/handoff.mk

# release 1.2, the excess limit: a patch of release 1.1's RTL, model, bench and vectors (eco/),
# applied to a copy, and the ECO on the routed databases of both outlines
-include eco/excess.mk
