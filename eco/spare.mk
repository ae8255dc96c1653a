# Spare cell stage

# The start level's final layout is built first. Spare groups and their ties go into its free
# row stretches where no M2 wire runs, hold cells go onto the ring-to-core crossings, and only
# the new nets and the nets that the hold cells split are routed. Every session before the change
# reads the sign-off command's own parasitics of the start layout, and every session after it
# those of the final layout.
START_RESULTS := $(START_DIR)/results/asap7/ezhou_ldpc/base
SPARE_DIR := $(BUILD)/spare
START_LEVEL := $(BASE_LEVEL)_$(ECO_START)
START_PARASITICS := $(SPARE_DIR)/signoff-start/parasitics
FINAL_PARASITICS := $(SPARE_DIR)/signoff-final/parasitics
TEST_SDC := constraints/ezhou_ldpc_shift_$(ECO).sdc
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
SPARE_SPEC := eco/$(ECO)/spares.txt
SPARE_INPUTS := eco/$(ECO)/spare_inputs.txt
SPARE_SCRIPTS := eco/spare.mk eco/spare_plan.py eco/spare_survey.tcl eco/spare_pins.tcl eco/spare_hold.tcl eco/spare_edit.tcl \
	eco/spare.tcl eco/spare_compare.py

.PHONY: start-final spare-place
start-final:
	$(MAKE) --no-print-directory ECO=$(ECO_START) final

# One timing session: database, parasitics folder, label, mode SDC, corner, bounds
define spare_survey
	case $(5) in SS) libs="$(SLOW_LIBS)";; TT) libs="$(TYPICAL_LIBS)";; FF) libs="$(FAST_LIBS)";; esac; \
	env LIBS="$$libs" ODB=$(1) SPEF=$(2)/$(5).spef SDC=$(4) LABEL=$(3)-$(5) OUT=$(SPARE_DIR)/crossings_$(3)_$(5).tsv $(6) \
		$(PNR) -exit eco/spare_survey.tcl > $(SPARE_DIR)/survey_$(3)_$(5).log 2>&1 \
		|| { tail -20 $(SPARE_DIR)/survey_$(3)_$(5).log; exit 1; }; \
	grep "^spare survey" $(SPARE_DIR)/survey_$(3)_$(5).log
endef

$(SPARE_DIR)/inputs.sha: start-final FORCE
	$(call signature,$(START_DIR)/final/ezhou_ldpc.def $(START_RESULTS)/6_final.odb $(FUNC_SDC) $(TEST_SDC) $(SPARE_SCRIPTS) \
		$(SPARE_SPEC) $(SPARE_INPUTS) eco/$(ECO)/settings.mk signoff/$(START_LEVEL).toml,\
		pitch $(SPARE_PITCH_X) $(SPARE_PITCH_Y) reach $(SPARE_REACH) $(SPARE_PLANNED_REACH) fanout $(SPARE_TIE_FANOUT) \
		region $(SPARE_REGION) $(SPARE_REGION_GROUPS) \
		hold $(HOLD_CELL) $(HOLD_TARGET_PS) $(HOLD_SPOTS) $(HOLD_REACH) layers $(ROUTING_LAYERS) moved $(SPARE_MOVED_NETS))

# The sign-off command's parasitics of the start layout
$(SPARE_DIR)/start.sha: start-final FORCE
	$(call signature,$(START_DIR)/final/ezhou_ldpc.def $(START_DIR)/final/ezhou_ldpc.gds signoff/$(START_LEVEL).toml)

$(START_PARASITICS)/FF.spef: $(SPARE_DIR)/start.sha
	rm -rf $(SPARE_DIR)/signoff-start
	signoff run signoff/$(START_LEVEL).toml --only parasitics --out $(SPARE_DIR)/signoff-start > $(SPARE_DIR)/1_parasitics.log 2>&1 \
		|| { tail -20 $(SPARE_DIR)/1_parasitics.log; exit 1; }
	for corner in SS TT FF; do test -s $(START_PARASITICS)/$$corner.spef || { echo "spare: no $$corner parasitics"; exit 1; }; done

# Survey the start, plan the places, size the hold chains, then place and route
$(SPARE_DIR)/2_route.odb: $(SPARE_DIR)/inputs.sha $(START_PARASITICS)/FF.spef
	rm -rf $(SPARE_DIR)/*.odb $(SPARE_DIR)/[2-9]*.log $(SPARE_DIR)/survey*.log $(SPARE_DIR)/*.tsv $(SPARE_DIR)/*.txt $(SPARE_DIR)/*.rpt \
		$(SPARE_DIR)/plan.log $(SPARE_DIR)/hold.log $(SPARE_DIR)/pins.log $(SPARE_DIR)/apply.log
	for corner in SS FF; do \
		$(call spare_survey,$(START_RESULTS)/6_final.odb,$(START_PARASITICS),start-func,$(FUNC_SDC),$$corner) || exit 1; \
		$(call spare_survey,$(START_RESULTS)/6_final.odb,$(START_PARASITICS),start-test,$(TEST_SDC),$$corner,TIMED_CROSSINGS=1) || exit 1; \
	done
	LIBS="$(FAST_LIBS)" ODB=$(START_RESULTS)/6_final.odb SDC=$(TEST_SDC) SPEF=$(START_PARASITICS)/FF.spef TARGET_PS=$(HOLD_TARGET_PS) \
		OUT=$(SPARE_DIR)/endpoints.tsv $(PNR) -exit eco/spare_pins.tcl > $(SPARE_DIR)/pins.log 2>&1 \
		|| { tail -20 $(SPARE_DIR)/pins.log; exit 1; }
	grep "^spare pins" $(SPARE_DIR)/pins.log
	$(PYTHON) eco/spare_plan.py --def $(START_DIR)/final/ezhou_ldpc.def $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		--spec $(SPARE_SPEC) --inputs $(SPARE_INPUTS) --pitch-x $(SPARE_PITCH_X) --pitch-y $(SPARE_PITCH_Y) \
		--reach $(SPARE_REACH) --planned-reach $(SPARE_PLANNED_REACH) --tie-fanout $(SPARE_TIE_FANOUT) --clear-layer M2 \
		--region $(SPARE_REGION) --region-groups $(SPARE_REGION_GROUPS) \
		--endpoints $(SPARE_DIR)/endpoints.tsv --hold-cell $(HOLD_CELL) --hold-spots $(HOLD_SPOTS) --hold-reach $(HOLD_REACH) \
		--out $(SPARE_DIR)/plan.tsv > $(SPARE_DIR)/plan.log || { cat $(SPARE_DIR)/plan.log; exit 1; }
	cat $(SPARE_DIR)/plan.log
	LIBS="$(FAST_LIBS)" ODB=$(START_RESULTS)/6_final.odb SDC=$(TEST_SDC) PLATFORM_DIR=$(PLATFORM_DIR) TARGET_PS=$(HOLD_TARGET_PS) \
		PLAN=$(SPARE_DIR)/plan.tsv ENDPOINTS=$(SPARE_DIR)/endpoints.tsv HOLD_CELL=$(HOLD_CELL) OUT=$(SPARE_DIR)/hold.tsv \
		$(PNR) -exit eco/spare_hold.tcl > $(SPARE_DIR)/hold.log 2>&1 || { tail -20 $(SPARE_DIR)/hold.log; exit 1; }
	grep "^spare hold" $(SPARE_DIR)/hold.log
	START_ODB=$(START_RESULTS)/6_final.odb PLAN=$(SPARE_DIR)/plan.tsv SIZES=$(SPARE_DIR)/hold.tsv WORK=$(SPARE_DIR) \
		HOLD_CELL=$(HOLD_CELL) ROUTING_LAYERS=$(ROUTING_LAYERS) $(PNR) -exit eco/spare.tcl > $(SPARE_DIR)/apply.log 2>&1 \
		|| { tail -20 $(SPARE_DIR)/apply.log; exit 1; }
	grep "^spare" $(SPARE_DIR)/apply.log

spare-place: $(SPARE_DIR)/2_route.odb

# Final report and GDS merge by the stock flow's steps, the comparison with the start layout, then
# both modes timed at every corner on the final layout's own parasitics
$(FINAL_DIR)/inputs.sha: $(SPARE_DIR)/2_route.odb FORCE
	$(call signature,$(SPARE_DIR)/inputs.sha $(SPARE_DIR)/plan.tsv $(SPARE_DIR)/hold.tsv flow/final_setup.tcl flow/report_stage.tcl \
		$(FLOW_CONFIG),setup $(SPARE_SETUP_PS) hold $(SPARE_HOLD_PS))

$(FINAL_DIR)/ezhou_ldpc.gds: $(FINAL_DIR)/inputs.sha
	mkdir -p $(FLOORPLAN_DIR) $(SCAN_DIR) $(CTS_DIR) $(RESULTS)
	cp $(START_DIR)/floorplan/floorplan.mk $(START_DIR)/floorplan/macros.tcl $(START_DIR)/floorplan/pins.tcl \
		$(START_DIR)/floorplan/inputs.sha $(FLOORPLAN_DIR)/
	cp $(START_DIR)/scan/ezhou_ldpc.def $(SCAN_DIR)/
	cp $(START_DIR)/cts/chains.txt $(CTS_DIR)/
	rm -f $(RESULTS)/6_* $@
	cp $(SPARE_DIR)/2_route.odb $(RESULTS)/5_route.odb
	cp $(START_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/ezhou_ldpc.def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/ezhou_ldpc.v
	$(PYTHON) eco/spare_compare.py --start $(START_DIR)/final/ezhou_ldpc.def --final $(FINAL_DIR)/ezhou_ldpc.def \
		--split $(SPARE_DIR)/touched.txt --moved-nets $(SPARE_MOVED_NETS) --out $(FINAL_DIR)/compare.json
	cp $(RESULTS)/6_final.gds $@
	rm -rf $(SPARE_DIR)/signoff-final
	signoff run signoff/$(LEVEL).toml --only parasitics --out $(SPARE_DIR)/signoff-final > $(SPARE_DIR)/4_parasitics.log 2>&1 \
		|| { rm -f $@; tail -20 $(SPARE_DIR)/4_parasitics.log; exit 1; }
	for corner in SS TT FF; do \
		test -s $(FINAL_PARASITICS)/$$corner.spef || { echo "spare: no final $$corner parasitics"; exit 1; }; \
		setup=$$(test $$corner = SS && echo SETUP_BOUND_PS=$(SPARE_SETUP_PS) ELECTRICAL=1); hold=$$(test $$corner = FF && echo HOLD_BOUND_PS=$(SPARE_HOLD_PS)); \
		$(call spare_survey,$(RESULTS)/6_final.odb,$(FINAL_PARASITICS),final-func,$(FUNC_SDC),$$corner,$$setup $$hold) || exit 1; \
		$(call spare_survey,$(RESULTS)/6_final.odb,$(FINAL_PARASITICS),final-test,$(TEST_SDC),$$corner,TIMED_CROSSINGS=1 $$hold) || exit 1; \
	done || { rm -f $@; exit 1; }
	$(call report_stage,$(FINAL_DIR),6_final,extraction)

final: $(FINAL_DIR)/ezhou_ldpc.gds
