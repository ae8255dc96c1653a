# Metal-only stage

# The start level's final layout is built first, and the level's patched sources are synthesized
# as the equivalence reference. The edits rewire spare cells and existing pins without moving,
# adding or removing a cell, and only the edited nets are routed again. The final sessions read the
# sign-off command's own parasitics of the final layout.
START_RESULTS := $(START_DIR)/results/asap7/ezhou_ldpc/base
METAL_DIR := $(BUILD)/metal
START_LEVEL := $(BASE_LEVEL)_$(ECO_START)
FINAL_PARASITICS := $(METAL_DIR)/signoff-final/parasitics
TEST_SDC := $(SHIFT_SDC)
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
METAL_EDITS := eco/$(ECO)/edits.py
METAL_SCRIPTS := eco/metal.mk eco/metal.tcl eco/metal_compare.py eco/spare_compare.py eco/spare_survey.tcl $(METAL_EDITS) \
	scripts/check_spares.py scripts/check_common.py
# The spare check that the chosen spares must leave passing, as make checks runs it
METAL_SPARE_CHECK := $(PYTHON) scripts/check_spares.py $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	--spec eco/$(ECO_START)/spares.txt --region-flops 8

.PHONY: start-final metal-edit
start-final:
	$(MAKE) --no-print-directory ECO=$(ECO_START) final

# One timing session: database, parasitics folder, label, mode SDC, corner, bounds
define metal_survey
	case $(5) in SS) libs="$(SLOW_LIBS)";; TT) libs="$(TYPICAL_LIBS)";; FF) libs="$(FAST_LIBS)";; esac; \
	env LIBS="$$libs" ODB=$(1) SPEF=$(2)/$(5).spef SDC=$(4) LABEL=$(3)-$(5) OUT=$(METAL_DIR)/crossings_$(3)_$(5).tsv $(6) \
		$(PNR) -exit eco/spare_survey.tcl > $(METAL_DIR)/survey_$(3)_$(5).log 2>&1 \
		|| { tail -20 $(METAL_DIR)/survey_$(3)_$(5).log; exit 1; }; \
	grep "^spare survey" $(METAL_DIR)/survey_$(3)_$(5).log
endef

$(METAL_DIR)/inputs.sha: start-final FORCE
	$(call signature,$(START_DIR)/final/ezhou_ldpc.def $(START_DIR)/final/ezhou_ldpc.v $(START_RESULTS)/6_final.odb \
		$(METAL_SCRIPTS) eco/$(ECO)/settings.mk,layers $(ROUTING_LAYERS) moved $(METAL_MOVED_NETS))

# Find the edits in the start netlist, apply them and route the edited nets
$(METAL_DIR)/2_route.odb: $(METAL_DIR)/inputs.sha
	rm -rf $(METAL_DIR)/*.odb $(METAL_DIR)/*.log $(METAL_DIR)/*.tsv $(METAL_DIR)/*.txt $(METAL_DIR)/*.rpt $(METAL_DIR)/*.json
	$(PYTHON) $(METAL_EDITS) --netlist $(START_DIR)/final/ezhou_ldpc.v --def $(START_DIR)/final/ezhou_ldpc.def \
		--out $(METAL_DIR)/edits.tsv --summary $(METAL_DIR)/edits.json --spare-check "$(METAL_SPARE_CHECK)"
	START_ODB=$(START_RESULTS)/6_final.odb EDITS=$(METAL_DIR)/edits.tsv WORK=$(METAL_DIR) ROUTING_LAYERS=$(ROUTING_LAYERS) \
		$(PNR) -exit eco/metal.tcl > $(METAL_DIR)/apply.log 2>&1 || { tail -20 $(METAL_DIR)/apply.log; exit 1; }
	grep "^metal" $(METAL_DIR)/apply.log

metal-edit: $(METAL_DIR)/2_route.odb

# Final report and GDS merge by the stock flow's steps, the comparison with the start layout, then
# both modes timed at every corner on the final layout's own parasitics
$(FINAL_DIR)/inputs.sha: $(METAL_DIR)/2_route.odb $(NETLIST) FORCE
	$(call signature,$(METAL_DIR)/inputs.sha $(METAL_DIR)/edits.tsv flow/final_setup.tcl flow/report_stage.tcl \
		$(FLOW_CONFIG),setup $(METAL_SETUP_PS) hold $(METAL_HOLD_PS))

$(FINAL_DIR)/ezhou_ldpc.gds: $(FINAL_DIR)/inputs.sha
	mkdir -p $(FLOORPLAN_DIR) $(SCAN_DIR) $(CTS_DIR) $(RESULTS)
	cp $(START_DIR)/floorplan/floorplan.mk $(START_DIR)/floorplan/macros.tcl $(START_DIR)/floorplan/pins.tcl \
		$(START_DIR)/floorplan/inputs.sha $(FLOORPLAN_DIR)/
	cp $(START_DIR)/scan/ezhou_ldpc.def $(SCAN_DIR)/
	cp $(START_DIR)/cts/chains.txt $(CTS_DIR)/
	rm -f $(RESULTS)/6_* $@
	cp $(METAL_DIR)/2_route.odb $(RESULTS)/5_route.odb
	cp $(START_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/ezhou_ldpc.def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/ezhou_ldpc.v
	$(PYTHON) eco/metal_compare.py --start $(START_DIR)/final/ezhou_ldpc.def --final $(FINAL_DIR)/ezhou_ldpc.def \
		--touched $(METAL_DIR)/touched.txt --edits $(METAL_DIR)/edits.tsv --moved-nets $(METAL_MOVED_NETS) \
		--out $(FINAL_DIR)/compare.json
	cp $(RESULTS)/6_final.gds $@
	rm -rf $(METAL_DIR)/signoff-final
	signoff run signoff/$(LEVEL).toml --only parasitics --out $(METAL_DIR)/signoff-final > $(METAL_DIR)/4_parasitics.log 2>&1 \
		|| { rm -f $@; tail -20 $(METAL_DIR)/4_parasitics.log; exit 1; }
	for corner in SS TT FF; do \
		test -s $(FINAL_PARASITICS)/$$corner.spef || { echo "metal: no final $$corner parasitics"; exit 1; }; \
		setup=$$(test $$corner = SS && echo SETUP_BOUND_PS=$(METAL_SETUP_PS) ELECTRICAL=1); hold=$$(test $$corner = FF && echo HOLD_BOUND_PS=$(METAL_HOLD_PS)); \
		$(call metal_survey,$(RESULTS)/6_final.odb,$(FINAL_PARASITICS),final-func,$(FUNC_SDC),$$corner,$$setup $$hold) || exit 1; \
		$(call metal_survey,$(RESULTS)/6_final.odb,$(FINAL_PARASITICS),final-test,$(TEST_SDC),$$corner,TIMED_CROSSINGS=1 $$hold) || exit 1; \
	done || { rm -f $@; exit 1; }
	$(call report_stage,$(FINAL_DIR),6_final,extraction)

final: $(FINAL_DIR)/ezhou_ldpc.gds
