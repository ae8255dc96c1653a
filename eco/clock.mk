# Clock leaf swap stage

# The start level's final layout is built first. Its clock leaves go to their LVT twin in place
# on its final database, are checked in both modes at SS and FF and for sink slew at TT, and the
# result goes to the stock flow's report and GDS steps. No cell moves and no wire changes, so
# every session reads the sign-off command's own parasitics of the start layout.
START_RESULTS := $(START_DIR)/results/asap7/ezhou_ldpc/base
CLOCK_DIR := $(BUILD)/clock
LEAKAGE_DIR := $(CLOCK_DIR)
CLOCK_CHECKS := func-SS shift-SS func-FF shift-FF func-TT
CLOCK_TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
START_LEVEL := $(BASE_LEVEL)_$(ECO_START)
START_PARASITICS := $(CLOCK_DIR)/signoff-start/parasitics

.PHONY: start-final clock-swap
start-final:
	$(MAKE) --no-print-directory ECO=$(ECO_START) final

# One check session: check name, database, step (start or compare)
define clock_check
	mode=$$(echo $(1) | cut -d- -f1); corner=$$(echo $(1) | cut -d- -f2); \
	case $$corner in \
		SS) libs="$(SLOW_LIBS)"; kind=setup; bound=$(CLOCK_FLOOR_PS);; \
		FF) libs="$(FAST_LIBS)"; kind=hold; bound=$(CLOCK_HOLD_PS);; \
		TT) libs="$(CLOCK_TYPICAL_LIBS)"; kind=slew; bound=$(CLOCK_SLEW_PS);; \
	esac; \
	LIBS="$$libs" SPEF=$(START_PARASITICS)/$$corner.spef ODB=$(2) SDC=constraints/ezhou_ldpc_$$mode.sdc WORK=$(CLOCK_DIR) CHECK=$(1) DELAY=$$kind \
		BOUND_PS=$$bound STEP=$(3) UNDO=$(CLOCK_DIR)/take_back_$(1).txt \
		$(PNR) -exit eco/clock_check.tcl > $(CLOCK_DIR)/check_$(1)_$(3).log 2>&1 \
		|| { tail -20 $(CLOCK_DIR)/check_$(1)_$(3).log; exit 1; }; \
	grep "^clock check" $(CLOCK_DIR)/check_$(1)_$(3).log | tail -1
endef

# The tree's insertion, skew and sink slew at a corner: database, corner, label, bounds
define clock_survey
	LIBS="$(2)" ODB=$(1) SDC=$(FUNC_SDC) SPEF=$(START_PARASITICS)/$(3).spef OUT=$(CLOCK_DIR)/survey CORNER=$(3) \
		LABEL=$(4) $(5) $(PNR) -exit eco/clock_survey.tcl > $(CLOCK_DIR)/survey_$(4)_$(3).log 2>&1 \
		|| { tail -20 $(CLOCK_DIR)/survey_$(4)_$(3).log; exit 1; }
	grep "^clock survey" $(CLOCK_DIR)/survey_$(4)_$(3).log | grep -v "buffers and"
endef

$(CLOCK_DIR)/inputs.sha: start-final FORCE
	$(call signature,$(START_DIR)/final/ezhou_ldpc.def $(START_RESULTS)/6_final.odb $(FUNC_SDC) $(SHIFT_SDC) \
		eco/clock.tcl eco/clock_check.tcl eco/clock_survey.tcl eco/leakage.tcl eco/clock.mk eco/$(ECO)/settings.mk \
		signoff/$(START_LEVEL).toml,\
		floor $(CLOCK_FLOOR_PS) ps hold $(CLOCK_HOLD_PS) ps slew $(CLOCK_SLEW_PS) ps)

# Swap, then take back what a check finds, until every check passes
$(CLOCK_DIR)/3_check.odb: $(CLOCK_DIR)/inputs.sha
	rm -rf $(CLOCK_DIR)/*.odb $(CLOCK_DIR)/*.log $(CLOCK_DIR)/*.txt $(CLOCK_DIR)/*.tsv $(CLOCK_DIR)/*.spef $(CLOCK_DIR)/survey
	cp $(START_RESULTS)/6_final.odb $(CLOCK_DIR)/1_start.odb
	signoff run signoff/$(START_LEVEL).toml --only parasitics --out $(CLOCK_DIR)/signoff-start > $(CLOCK_DIR)/1_parasitics.log 2>&1 \
		|| { tail -20 $(CLOCK_DIR)/1_parasitics.log; exit 1; }
	for corner in SS TT FF; do test -s $(START_PARASITICS)/$$corner.spef || { echo "clock: no $$corner parasitics"; exit 1; }; done
	ln -s signoff-start/parasitics/SS.spef $(CLOCK_DIR)/start.spef
	$(call clock_survey,$(CLOCK_DIR)/1_start.odb,$(SLOW_LIBS),SS,start)
	for check in $(CLOCK_CHECKS); do \
		$(call clock_check,$${check},$(CLOCK_DIR)/1_start.odb,start) || exit 1; \
	done
	STEP=swap IN_ODB=$(CLOCK_DIR)/1_start.odb OUT_ODB=$(CLOCK_DIR)/2_swap.odb LIBS="$(SLOW_LIBS)" SDC=$(FUNC_SDC) \
		WORK=$(CLOCK_DIR) TREE=$(CLOCK_DIR)/survey/tree_start_SS.tsv \
		$(PNR) -exit eco/clock.tcl > $(CLOCK_DIR)/2_swap.log 2>&1 || { tail -20 $(CLOCK_DIR)/2_swap.log; exit 1; }
	grep "^clock" $(CLOCK_DIR)/2_swap.log
	cp $(CLOCK_DIR)/2_swap.odb $(CLOCK_DIR)/round_0.odb
	for round in 1 2 3 4 5; do \
		odb=$(CLOCK_DIR)/round_$$((round - 1)).odb; \
		for check in $(CLOCK_CHECKS); do \
			$(call clock_check,$${check},$$odb,compare) || exit 1; \
		done; \
		cat $(CLOCK_DIR)/take_back_*.txt | sort -u > $(CLOCK_DIR)/undo_round_$$round.txt; \
		if [ ! -s $(CLOCK_DIR)/undo_round_$$round.txt ]; then cp $$odb $(CLOCK_DIR)/3_measure.odb; break; fi; \
		echo "clock: round $$round takes back $$(wc -l < $(CLOCK_DIR)/undo_round_$$round.txt) leaves"; \
		STEP=undo IN_ODB=$$odb OUT_ODB=$(CLOCK_DIR)/round_$$round.odb LIBS="$(SLOW_LIBS)" SDC=$(FUNC_SDC) \
			WORK=$(CLOCK_DIR) UNDO=$(CLOCK_DIR)/undo_round_$$round.txt \
			$(PNR) -exit eco/leakage.tcl > $(CLOCK_DIR)/undo_$$round.log 2>&1 \
			|| { tail -20 $(CLOCK_DIR)/undo_$$round.log; exit 1; }; \
		grep "^leakage" $(CLOCK_DIR)/undo_$$round.log; \
	done
	@test -f $(CLOCK_DIR)/3_measure.odb || { echo "clock: checks still fail after 5 rounds"; exit 1; }
	$(call clock_survey,$(CLOCK_DIR)/3_measure.odb,$(SLOW_LIBS),SS,final,INSERTION_BOUND_PS=$(CLOCK_INSERTION_PS) SKEW_BOUND_PS=$(CLOCK_SKEW_PS))
	$(call clock_survey,$(CLOCK_DIR)/3_measure.odb,$(CLOCK_TYPICAL_LIBS),TT,final)
	$(call clock_survey,$(CLOCK_DIR)/3_measure.odb,$(FAST_LIBS),FF,final)
	$(PYTHON) eco/clock_swaps.py --tree $(CLOCK_DIR)/survey/tree_start_SS.tsv --swaps $(CLOCK_DIR)/swaps.tsv
	mv $(CLOCK_DIR)/3_measure.odb $@

clock-swap: $(CLOCK_DIR)/3_check.odb

# Final report and GDS merge by the stock flow's steps, with the start layout's floorplan settings
# and chains, then the comparison with the start layout
$(FINAL_DIR)/inputs.sha: $(CLOCK_DIR)/3_check.odb FORCE
	$(call signature,$(CLOCK_DIR)/inputs.sha $(CLOCK_DIR)/swaps.tsv flow/final_setup.tcl flow/report_stage.tcl \
		eco/unchanged.py $(FLOW_CONFIG))

$(FINAL_DIR)/ezhou_ldpc.gds: $(FINAL_DIR)/inputs.sha
	mkdir -p $(FLOORPLAN_DIR) $(SCAN_DIR) $(CTS_DIR) $(RESULTS)
	cp $(START_DIR)/floorplan/floorplan.mk $(START_DIR)/floorplan/macros.tcl $(START_DIR)/floorplan/pins.tcl \
		$(START_DIR)/floorplan/inputs.sha $(FLOORPLAN_DIR)/
	cp $(START_DIR)/scan/ezhou_ldpc.def $(SCAN_DIR)/
	cp $(START_DIR)/cts/chains.txt $(CTS_DIR)/
	rm -f $(RESULTS)/6_*
	cp $(CLOCK_DIR)/3_check.odb $(RESULTS)/5_route.odb
	cp $(START_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/ezhou_ldpc.def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/ezhou_ldpc.v
	cp $(RESULTS)/6_final.gds $@
	$(PYTHON) eco/unchanged.py --start $(START_DIR)/final/ezhou_ldpc.def --final $(FINAL_DIR)/ezhou_ldpc.def \
		--swaps $(CLOCK_DIR)/swaps.tsv --out $(FINAL_DIR)/unchanged.json
	$(call report_stage,$(FINAL_DIR),6_final,extraction)

final: $(FINAL_DIR)/ezhou_ldpc.gds

# The final GDS and SPEF against the start's: placements and top-level shapes equal, and the
# SPEF equal but for the threshold in the swapped pins' cell names
.PHONY: compare-start
compare-start: $(FINAL_DIR)/ezhou_ldpc.gds
	$(or $(PYTHON_EXE),$(PYTHON)) eco/compare_gds.py --start $(START_DIR)/final/ezhou_ldpc.gds --final $(FINAL_DIR)/ezhou_ldpc.gds
	sed -E 's/_ASAP7_75t_(SL|L|R)$$//' $(START_RESULTS)/6_final.spef > $(FINAL_DIR)/start.spef.plain
	sed -E 's/_ASAP7_75t_(SL|L|R)$$//' $(RESULTS)/6_final.spef > $(FINAL_DIR)/final.spef.plain
	diff $(FINAL_DIR)/start.spef.plain $(FINAL_DIR)/final.spef.plain > $(FINAL_DIR)/spef.diff || true
	rm $(FINAL_DIR)/start.spef.plain $(FINAL_DIR)/final.spef.plain
	echo "compare spef: $$(grep -c '^<' $(FINAL_DIR)/spef.diff) lines differ beyond the threshold of cell names"
	grep '^[<>]' $(FINAL_DIR)/spef.diff | head -10

# The clock tree's buffers and gates by threshold, the swapped leaves marked
.PHONY: clock-picture
clock-picture: $(FINAL_DIR)/ezhou_ldpc.gds eco/picture_clock.py
	mkdir -p doc/images
	$(PYTHON) eco/picture_clock.py --def $(FINAL_DIR)/ezhou_ldpc.def --tree $(CLOCK_DIR)/survey/tree_start_SS.tsv \
		--swaps $(CLOCK_DIR)/swaps.tsv $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --width 900 \
		--out doc/images/$(LEVEL)_clock_threshold.png
