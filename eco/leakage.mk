# Leakage recovery stage

# The start level's final layout is built first. Its cells are swapped to a higher threshold in
# place on its final database, checked against the start in both modes at SS and FF, and handed
# to the stock flow's report and GDS steps. No cell moves and no wire changes.
START_RESULTS := $(START_DIR)/results/asap7/ezhou_ldpc/base
LEAKAGE_DIR := $(BUILD)/leakage
LEAKAGE_CHECKS := func-SS shift-SS func-FF shift-FF

.PHONY: start-final leakage
start-final:
	$(MAKE) --no-print-directory ECO=$(ECO_START) final

# One check session of a mode and corner: check name, database, step (start or compare)
define leakage_check
	mode=$$(echo $(1) | cut -d- -f1); corner=$$(echo $(1) | cut -d- -f2); \
	if [ $$corner = SS ]; then libs="$(SLOW_LIBS)"; delay=setup; bound=$(LEAKAGE_FLOOR_PS); \
	else libs="$(FAST_LIBS)"; delay=hold; bound=$(LEAKAGE_HOLD_PS); fi; \
	LIBS="$$libs" ODB=$(2) SDC=constraints/ezhou_ldpc_$$mode.sdc WORK=$(LEAKAGE_DIR) CHECK=$(1) DELAY=$$delay \
		BOUND_PS=$$bound STEP=$(3) UNDO=$(LEAKAGE_DIR)/take_back_$(1).txt \
		$(PNR) -exit eco/leakage_check.tcl > $(LEAKAGE_DIR)/check_$(1)_$(3).log 2>&1 \
		|| { tail -20 $(LEAKAGE_DIR)/check_$(1)_$(3).log; exit 1; }; \
	grep "^leakage check" $(LEAKAGE_DIR)/check_$(1)_$(3).log | tail -1
endef

define leakage_step
	STEP=$(1) IN_ODB=$(2) OUT_ODB=$(3) LIBS="$(SLOW_LIBS)" SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		WORK=$(LEAKAGE_DIR) FLOOR_PS=$(LEAKAGE_FLOOR_PS) GUARD_PS=$(LEAKAGE_GUARD_PS) BATCH=$(LEAKAGE_BATCH) \
		ATTEMPTS=$(LEAKAGE_ATTEMPTS) UNDO=$(4) \
		$(PNR) -exit eco/leakage.tcl > $(LEAKAGE_DIR)/$(5).log 2>&1 || { tail -20 $(LEAKAGE_DIR)/$(5).log; exit 1; }
	grep "^leakage" $(LEAKAGE_DIR)/$(5).log | grep -v "below bound" | tail -8
endef

$(LEAKAGE_DIR)/inputs.sha: start-final FORCE
	$(call signature,$(START_DIR)/final/ezhou_ldpc.def $(START_RESULTS)/6_final.odb $(FUNC_SDC) $(SHIFT_SDC) \
		eco/leakage.tcl eco/leakage_check.tcl eco/leakage.mk eco/$(ECO)/settings.mk,floor $(LEAKAGE_FLOOR_PS) ps hold $(LEAKAGE_HOLD_PS) ps)

# Swap, then take back what a check of another mode or corner finds, until every check passes
$(LEAKAGE_DIR)/3_check.odb: $(LEAKAGE_DIR)/inputs.sha
	rm -f $(LEAKAGE_DIR)/*.odb $(LEAKAGE_DIR)/*.log $(LEAKAGE_DIR)/*.txt
	cp $(START_RESULTS)/6_final.odb $(LEAKAGE_DIR)/1_start.odb
	$(call leakage_step,start,$(LEAKAGE_DIR)/1_start.odb,,,1_start)
	for check in $(LEAKAGE_CHECKS); do \
		$(call leakage_check,$${check},$(LEAKAGE_DIR)/1_start.odb,start) || exit 1; \
	done
	$(call leakage_step,swap,$(LEAKAGE_DIR)/1_start.odb,$(LEAKAGE_DIR)/2_swap.odb,,2_swap)
	cp $(LEAKAGE_DIR)/2_swap.odb $(LEAKAGE_DIR)/round_0.odb
	for round in 1 2 3 4 5; do \
		odb=$(LEAKAGE_DIR)/round_$$((round - 1)).odb; \
		for check in $(LEAKAGE_CHECKS); do \
			$(call leakage_check,$${check},$$odb,compare) || exit 1; \
		done; \
		cat $(LEAKAGE_DIR)/take_back_*.txt | sort -u > $(LEAKAGE_DIR)/undo_round_$$round.txt; \
		if [ ! -s $(LEAKAGE_DIR)/undo_round_$$round.txt ]; then cp $$odb $@; break; fi; \
		echo "leakage: round $$round takes back $$(wc -l < $(LEAKAGE_DIR)/undo_round_$$round.txt) swaps"; \
		STEP=undo IN_ODB=$$odb OUT_ODB=$(LEAKAGE_DIR)/round_$$round.odb LIBS="$(SLOW_LIBS)" SDC=$(FUNC_SDC) \
			WORK=$(LEAKAGE_DIR) UNDO=$(LEAKAGE_DIR)/undo_round_$$round.txt \
			$(PNR) -exit eco/leakage.tcl > $(LEAKAGE_DIR)/undo_$$round.log 2>&1 \
			|| { tail -20 $(LEAKAGE_DIR)/undo_$$round.log; exit 1; }; \
		grep "^leakage" $(LEAKAGE_DIR)/undo_$$round.log; \
	done
	@test -f $@ || { echo "leakage: checks still fail after 5 rounds"; exit 1; }

leakage: $(LEAKAGE_DIR)/3_check.odb

# Final report and GDS merge by the stock flow's steps, with the start layout's floorplan settings
# and chains, then the comparison with the start layout
$(FINAL_DIR)/inputs.sha: $(LEAKAGE_DIR)/3_check.odb FORCE
	$(call signature,$(LEAKAGE_DIR)/inputs.sha $(LEAKAGE_DIR)/swaps.tsv flow/final_setup.tcl flow/report_stage.tcl \
		eco/unchanged.py $(FLOW_CONFIG))

$(FINAL_DIR)/ezhou_ldpc.gds: $(FINAL_DIR)/inputs.sha
	mkdir -p $(FLOORPLAN_DIR) $(SCAN_DIR) $(CTS_DIR) $(RESULTS)
	cp $(START_DIR)/floorplan/floorplan.mk $(START_DIR)/floorplan/macros.tcl $(START_DIR)/floorplan/pins.tcl \
		$(START_DIR)/floorplan/inputs.sha $(FLOORPLAN_DIR)/
	cp $(START_DIR)/scan/ezhou_ldpc.def $(SCAN_DIR)/
	cp $(START_DIR)/cts/chains.txt $(CTS_DIR)/
	rm -f $(RESULTS)/6_*
	cp $(LEAKAGE_DIR)/3_check.odb $(RESULTS)/5_route.odb
	cp $(START_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/ezhou_ldpc.def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/ezhou_ldpc.v
	cp $(RESULTS)/6_final.gds $@
	$(PYTHON) eco/unchanged.py --start $(START_DIR)/final/ezhou_ldpc.def --final $(FINAL_DIR)/ezhou_ldpc.def \
		--swaps $(LEAKAGE_DIR)/swaps.tsv --out $(FINAL_DIR)/unchanged.json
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
