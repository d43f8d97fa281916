# hand-off views of a signed-off variant for the chip's top level: make handoff -j2 HANDOFF_VARIANT=sized_eco3
HANDOFF_VARIANT ?= sized_eco3
HANDOFF_THREADS ?= 2
handoff_outline = $(firstword $(filter sized reduced,$(subst _, ,$(HANDOFF_VARIANT))))
handoff_results = $(flow_dir)/results/ihp-sg13g2/lvd/$(HANDOFF_VARIANT)
HANDOFF_PARASITICS ?= build/signoff-$(HANDOFF_VARIANT)/parasitics
handoff_parasitics = $(HANDOFF_PARASITICS)
handoff_dir = build/handoff/$(HANDOFF_VARIANT)
handoff_logs = $(handoff_dir)/logs

# corners as sign-off's extraction names them
handoff_slow = $(basename $(notdir $(wildcard $(handoff_parasitics)/slow_*.spef)))
handoff_fast = $(basename $(notdir $(wildcard $(handoff_parasitics)/fast_*.spef)))
handoff_corners = $(handoff_slow) $(handoff_fast)
handoff_modes = func shift

# libraries of a corner: the platform's standard cells and the PDK's memories, as flow/config.mk reads them
handoff_srams := $(shell sed -n 's/^LVD_SRAMS = //p' flow/config.mk)
handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
	$(foreach m,$(handoff_srams),$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_$(firstword $(subst _, ,$(1)))_*.lib))

# a mode's constraint files, as the variant's sign-off configuration and the files it includes list them
handoff_config = $(if $(filter reduced%,$(HANDOFF_VARIANT)),signoff/lvd_reduced.toml,signoff/lvd.toml)
handoff_sdc = $(shell python3 -c 'import sys, tomllib; load = lambda path: tomllib.load(open(path, "rb")); \
	tables = [load(sys.argv[1])]; [tables.append(load(path)) for table in tables for path in table.get("include", [])]; \
	print(" ".join(next((m["sdc"] for t in tables for m in t.get("mode", []) if m["name"] == sys.argv[2]), [])))' \
	$(handoff_config) $(1))
handoff_mode = $(firstword $(subst _, ,$(1)))

handoff_session = LVD_VIEW_LIBS="$(call handoff_libs,$(1))" LVD_VIEW_ODB=$(handoff_results)/6_final.odb \
	LVD_VIEW_SPEF=$(handoff_parasitics)/$(1).spef LVD_VIEW_CORNER=$(1) LVD_VIEW_MODE=$(2) \
	LVD_VIEW_SDC="$(addprefix $(CURDIR)/,$(call handoff_sdc,$(2)))" \
	openroad -no_init -threads $(HANDOFF_THREADS) -exit $(CURDIR)/flow/timing_view.tcl
handoff_scripts = flow/timing_view.tcl flow/integration_sdc.tcl constraints/lvd.sdc constraints/lvd_func.sdc \
	constraints/lvd_shift.sdc /opt/signoff/sdc.tcl $(handoff_results)/6_final.odb

handoff_committed = $(handoff_dir)/lvd.lef $(foreach c,$(handoff_corners),$(handoff_dir)/lvd_$(c).lib) $(handoff_dir)/lvd_pins.csv
handoff_built = $(handoff_dir)/lvd.gds $(handoff_dir)/lvd.v $(foreach c,$(handoff_corners),$(handoff_dir)/lvd_$(c).spef) \
	$(foreach m,$(handoff_modes),$(foreach c,$(handoff_corners),$(handoff_dir)/lvd_$(m)_$(c).sdc))

.PHONY: handoff handoff-inputs handoff-check handoff-commit
handoff: handoff-inputs $(handoff_committed) $(handoff_built)

handoff-inputs:
	test -n "$(handoff_outline)" || { echo "handoff: $(HANDOFF_VARIANT) is of no outline (sized or reduced)"; exit 1; }
	test $(words $(handoff_slow)) -eq 1 -a $(words $(handoff_fast)) -eq 1 || \
		{ echo "handoff: one slow and one fast SPEF expected in $(handoff_parasitics)"; exit 1; }
	test $(words $(handoff_srams)) -gt 0 || { echo "handoff: no LVD_SRAMS in flow/config.mk"; exit 1; }
	$(foreach m,$(handoff_modes),test -n "$(call handoff_sdc,$(m))" || { echo "handoff: no mode $(m) in $(handoff_config)"; exit 1; };)
	ls $(handoff_results)/6_final.odb $(handoff_results)/6_final.gds \
		$(foreach c,$(handoff_corners),$(call handoff_libs,$(c))) > /dev/null
	test $(words $(foreach c,$(handoff_corners),$(call handoff_libs,$(c)))) -eq $$(( 2 * (1 + $(words $(handoff_srams))) ))
	mkdir -p $(handoff_logs)

$(handoff_dir)/lvd.gds: $(handoff_results)/6_final.gds | handoff-inputs
	cp $< $@

$(handoff_dir)/lvd_%.spef: $(handoff_parasitics)/%.spef | handoff-inputs
	cp $< $@

# the abstract as make abstract writes it, built only where it is missing
$(handoff_results)/abstract/lvd.lef:
	$(MAKE) abstract FLOW_VARIANT=$(HANDOFF_VARIANT)

$(handoff_dir)/lvd.lef: $(handoff_results)/abstract/lvd.lef | handoff-inputs
	{ echo "# copied by make handoff from make abstract FLOW_VARIANT=$(HANDOFF_VARIANT)"; cat $<; } > $@

$(handoff_dir)/lvd_pins.csv: scripts/pin_table.py $(handoff_results)/6_final.odb | handoff-inputs
	openroad -python -no_init scripts/pin_table.py $(handoff_results)/6_final.odb $@ > $(handoff_logs)/pins.log 2>&1 || \
		{ tail -5 $(handoff_logs)/pins.log; exit 1; }

# Liberty of one corner in the functional mode, in a session that loads that corner alone, since
# with several corners loaded the fast view gets the slow corner's clock to output
$(handoff_dir)/lvd_%.lib: $(handoff_scripts) | handoff-inputs
	LVD_VIEW_LIB=$(CURDIR)/$@ $(call handoff_session,$*,func) > $(handoff_logs)/lib_$*.log 2>&1 || \
		{ tail -20 $(handoff_logs)/lib_$*.log; exit 1; }

# stand-alone constraints of one mode and corner: the port budgets hold the corner's clock arrival
$(handoff_dir)/lvd_%.sdc: $(handoff_scripts) | handoff-inputs
	LVD_VIEW_PLAIN_SDC=$(CURDIR)/$@ $(call handoff_session,$(patsubst $(call handoff_mode,$*)_%,%,$*),$(call handoff_mode,$*)) \
		> $(handoff_logs)/sdc_$*.log 2>&1 || \
		{ tail -20 $(handoff_logs)/sdc_$*.log; exit 1; }

$(handoff_dir)/lvd.v: $(handoff_scripts) | handoff-inputs
	LVD_VIEW_NETLIST=$(CURDIR)/$@ $(call handoff_session,$(handoff_slow),func) > $(handoff_logs)/netlist.log 2>&1 || \
		{ tail -20 $(handoff_logs)/netlist.log; exit 1; }

# checks of the built views, each also run on a bad copy that must fail: the Liberty pair given the
# wrong way round, the slow view with a setup arc on rst_n, and the pin table without its first pin
handoff-check: handoff
	LVD_VIEW_CHECK="$(foreach c,$(handoff_corners),$(handoff_dir)/lvd_$(c).lib) $(handoff_logs)/wrapper.v" \
		sta -no_init -threads 1 -exit flow/timing_view.tcl > $(handoff_logs)/check_views.log 2>&1 || \
		{ grep -E "FAIL|Error" $(handoff_logs)/check_views.log; exit 1; }
	tail -1 $(handoff_logs)/check_views.log
	! LVD_VIEW_CHECK="$(foreach c,$(handoff_fast) $(handoff_slow),$(handoff_dir)/lvd_$(c).lib) $(handoff_logs)/wrapper.v" \
		sta -no_init -threads 1 -exit flow/timing_view.tcl > $(handoff_logs)/check_views_bad.log 2>&1
	grep -q "^FAIL sym_ready clock to output" $(handoff_logs)/check_views_bad.log
	sed '/^    pin("rst_n") {$$/a\      timing() {\n        related_pin : "clk";\n        timing_type : setup_rising;\n        rise_constraint(scalar) {\n          values("-2.11826");\n        }\n      }' \
		$(handoff_dir)/lvd_$(handoff_slow).lib > $(handoff_logs)/lvd_reset_bad.lib
	! LVD_VIEW_CHECK="$(handoff_logs)/lvd_reset_bad.lib $(handoff_dir)/lvd_$(handoff_fast).lib $(handoff_logs)/wrapper.v" \
		sta -no_init -threads 1 -exit flow/timing_view.tcl > $(handoff_logs)/check_views_reset.log 2>&1
	grep -q "^FAIL rst_n has a setup_rising arc" $(handoff_logs)/check_views_reset.log
	python3 scripts/pin_table.py --check $(handoff_dir)/lvd.v $(handoff_dir)/lvd_pins.csv
	sed 3d $(handoff_dir)/lvd_pins.csv > $(handoff_logs)/pins_bad.csv
	! python3 scripts/pin_table.py --check $(handoff_dir)/lvd.v $(handoff_logs)/pins_bad.csv > $(handoff_logs)/pins_bad.log
	grep -q "^FAIL missing" $(handoff_logs)/pins_bad.log

# the committed copies of the abstract, the Liberty views and the pin table, which sign-off holds to
# a rebuild
# release 1.2's ECO variants keep their views apart: views/sized_excess, views/reduced_excess
handoff_views = $(handoff_outline)$(if $(findstring _excess,$(HANDOFF_VARIANT)),_excess)
handoff-commit: handoff
	mkdir -p views/$(handoff_views)
	cp $(handoff_committed) views/$(handoff_views)/
