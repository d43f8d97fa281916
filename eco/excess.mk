excess := build/excess

# the patched copy, whose design.json names its own files
.PHONY: excess-copy
excess-copy:
	rm -rf $(excess)
	mkdir -p $(excess)
	cp -r rtl model tb tests design.json $(excess)/
	patch -s -p1 -d $(excess) < eco/excess.patch
	patch -s -p1 -d $(excess) < eco/crossing.patch

# the patched copy through the frozen synthesis script, in a variant of its own
excess_synth := $(flow_dir)/results/ihp-sg13g2/lvd/excess_synth
.PHONY: excess-synth
excess-synth: excess-copy
	$(MAKE) synth FLOW_VARIANT=excess_synth LVD_DESIGN_JSON=$(CURDIR)/$(excess)/design.json

# the ECO on the final routed database of each outline: sign-off's extraction of the start, the
# ECO (flow/excess_eco.tcl), then the patched synthesis as the variant's reference netlist
excess_sized := $(FLOW_VARIANT)_excess
excess_reduced := reduced_excess
.PHONY: excess-eco excess-eco-sized excess-eco-reduced
excess-eco: excess-synth
	$(MAKE) -j2 excess-eco-sized excess-eco-reduced
excess-eco-sized:
	$(MAKE) signoff-extract FLOW_VARIANT=$(final_sized) NUM_CORES=$(half_cores)
	$(MAKE) eco ECO_FROM=$(final_sized) ECO_VARIANT=$(excess_sized) ECO_SCRIPT=flow/excess_eco.tcl \
		ECO_SPEF=$(CURDIR)/build/signoff-extract-$(final_sized)/parasitics NUM_CORES=$(half_cores)
	cp $(excess_synth)/1_2_yosys.v $(flow_dir)/results/ihp-sg13g2/lvd/$(excess_sized)/1_2_yosys.v
excess-eco-reduced:
	$(MAKE) signoff-extract FLOW_VARIANT=$(final_reduced) NUM_CORES=$(half_cores)
	$(MAKE) eco ECO_FROM=$(final_reduced) ECO_VARIANT=$(excess_reduced) ECO_SCRIPT=flow/excess_eco.tcl \
		ECO_SPEF=$(CURDIR)/build/signoff-extract-$(final_reduced)/parasitics NUM_CORES=$(half_cores)
	cp $(excess_synth)/1_2_yosys.v $(flow_dir)/results/ihp-sg13g2/lvd/$(excess_reduced)/1_2_yosys.v

# the project's own checks of both ECO variants
.PHONY: own-checks-excess fourstate-excess handoff-excess signoff-excess-both signoff-excess-sized \
	signoff-excess-reduced release-both
# Icarus has no $$past, which the ring's crossing assertions take, so this run leaves assertions out
fourstate_excess = FOURSTATE_DESIGN=$(excess)/design.json FOURSTATE_OUT=build/fourstate-excess FOURSTATE_FLAGS=-gno-assertions
fourstate-excess: excess-copy
	$(fourstate_excess) scripts/fourstate.sh
	$(fourstate_excess) scripts/fourstate.sh --bad > /dev/null
own-checks-excess:
	$(MAKE) check-floorplan FLOW_VARIANT=$(excess_sized) CHECK_STAGE=6_final
	$(MAKE) check-floorplan FLOW_VARIANT=$(excess_reduced) CHECK_STAGE=6_final
	$(MAKE) scan-shift FLOW_VARIANT=$(excess_sized)
	$(MAKE) scan-shift FLOW_VARIANT=$(excess_reduced)
	$(MAKE) fourstate-excess
	$(MAKE) abstract FLOW_VARIANT=$(excess_sized)
	$(MAKE) abstract FLOW_VARIANT=$(excess_reduced)
	$(MAKE) compare-pins FULL_VARIANT=$(excess_sized) REDUCED_VARIANT=$(excess_reduced)
	$(MAKE) drc-latchup FLOW_VARIANT=$(excess_sized)
	$(MAKE) drc-latchup FLOW_VARIANT=$(excess_reduced)

# views of both ECO variants from sign-off's extraction
handoff-excess:
	$(MAKE) signoff-extract FLOW_VARIANT=$(excess_sized)
	$(MAKE) -j2 handoff-check HANDOFF_VARIANT=$(excess_sized) HANDOFF_PARASITICS=build/signoff-extract-$(excess_sized)/parasitics
	$(MAKE) signoff-extract FLOW_VARIANT=$(excess_reduced)
	$(MAKE) -j2 handoff-check HANDOFF_VARIANT=$(excess_reduced) HANDOFF_PARASITICS=build/signoff-extract-$(excess_reduced)/parasitics

# whole runs of the two ECO configurations side by side, half the threads each
signoff-excess-both: signoff-excess-sized signoff-excess-reduced
signoff-excess-sized:
	$(call stamp,signoff-run-$(excess_sized))
	$(MAKE) signoff-run FLOW_VARIANT=$(excess_sized) NUM_CORES=$(half_cores)
	$(MAKE) ir-drop FLOW_VARIANT=$(excess_sized)
	$(call stamp,end-$(excess_sized))
signoff-excess-reduced:
	$(call stamp,signoff-run-$(excess_reduced))
	$(MAKE) signoff-run FLOW_VARIANT=$(excess_reduced) NUM_CORES=$(half_cores)
	$(MAKE) ir-drop FLOW_VARIANT=$(excess_reduced)
	$(call stamp,end-$(excess_reduced))

# release runs of release 1.1's configurations on the databases that the ECO started from
release-both:
	signoff run signoff/lvd.toml --release -D variant=$(final_sized) -j $(half_cores) \
		--out build/signoff-release-$(final_sized) > build/signoff-release-$(final_sized).log & \
	signoff run signoff/lvd_reduced.toml --release -D variant=$(final_reduced) -j $(half_cores) \
		--out build/signoff-release-$(final_reduced) > build/signoff-release-$(final_reduced).log; \
	reduced=$$?; wait $$!; sized=$$?; tail -1 build/signoff-release-$(final_sized).log build/signoff-release-$(final_reduced).log; \
	test $$sized -eq 0 -a $$reduced -eq 0

# CI: the patched copy's model tests, bench, coverage and mutants, and its four-state run
.PHONY: test-excess bench-excess
bench-excess: excess-copy
	signoff run signoff/lvd_excess.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff-bench-excess
test-excess: bench-excess fourstate-excess
	python3 -m pytest -q -p no:cacheprovider $(excess)/tests/test_model.py

# worst paths through the ECO's cells, for the run record: make excess-paths FLOW_VARIANT=sized_excess
.PHONY: excess-paths
excess-paths:
	set -o pipefail; export LVD_PATHS_SPEF=$(CURDIR)/build/signoff-extract-$(FLOW_VARIANT)/parasitics; \
		$(orfs_tcl) $(CURDIR)/flow/excess_paths.tcl 2>&1 | tee $(reports)/excess_paths.rpt
