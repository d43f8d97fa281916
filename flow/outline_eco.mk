# the reduced outline from the sized outline's routed database: make outline-eco; a restart from a
# saved step: make outline-eco-route FLOW_VARIANT=reduced OUTLINE_ECO_RESUME=route1
REDUCED_FROM ?= sized_eco2
REDUCED_VARIANT_ECO := reduced
OUTLINE_ECO_RESUME ?= cut
outline_eco_from := $(flow_dir)/results/ihp-sg13g2/lvd/$(REDUCED_FROM)
outline_eco_dirs := $(foreach d,results logs reports objects,$(flow_dir)/$(d)/ihp-sg13g2/lvd/$(REDUCED_VARIANT_ECO))
outline_eco_results := $(flow_dir)/results/ihp-sg13g2/lvd/$(REDUCED_VARIANT_ECO)
outline_eco_logs := $(flow_dir)/logs/ihp-sg13g2/lvd/$(REDUCED_VARIANT_ECO)

.PHONY: outline-eco outline-eco-route
outline-eco:
	rm -rf $(outline_eco_dirs)
	mkdir -p $(outline_eco_dirs)
	cp $(outline_eco_from)/6_final.odb $(outline_eco_results)/outline_eco_start.odb
	cp $(outline_eco_from)/6_final.sdc $(outline_eco_results)/outline_eco_start.sdc
	cp $(outline_eco_from)/1_2_yosys.v $(outline_eco_results)/1_2_yosys.v
	if [ -f $(outline_eco_from)/6_final.spef ]; then cp $(outline_eco_from)/6_final.spef $(outline_eco_results)/outline_eco_start.spef; fi
	cp $(flow_dir)/logs/ihp-sg13g2/lvd/$(REDUCED_FROM)/3_3_place_gp.log $(outline_eco_logs)/3_3_place_gp.log
	$(MAKE) outline-eco-route FLOW_VARIANT=$(REDUCED_VARIANT_ECO) OUTLINE_ECO_RESUME=cut
	$(MAKE) redo-report FLOW_VARIANT=$(REDUCED_VARIANT_ECO)

# the script alone, in the variant's environment, from step OUTLINE_ECO_RESUME on: the cut and its
# routing in one session, the extraction in a second, the repair in a third (no session extracts
# before it routes, see flow/outline_eco.tcl)
outline_eco_sessions = cut,route1 extract repair
outline-eco-route:
	set -o pipefail; started=; for session in $(outline_eco_sessions); do \
		steps=$${session//,/ }; \
		case " $$steps " in *" $(OUTLINE_ECO_RESUME) "*) started=1; steps=$${steps#*$(OUTLINE_ECO_RESUME)}; steps="$(OUTLINE_ECO_RESUME)$$steps";; esac; \
		[ -n "$$started" ] || continue; \
		export LVD_OUTLINE_ECO_STEPS="$$steps"; \
		$(orfs_tcl) $(CURDIR)/flow/outline_eco.tcl 2>&1 | tee $(logs)/6_0_outline_eco_$${steps// /_}.log || exit 1; \
	done; [ -n "$$started" ] || { echo "OUTLINE_ECO_RESUME is one of cut, route1, extract, repair"; exit 1; }
