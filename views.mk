# Ezhou-LDPC hand-off views

VIEWS_DIR := $(BUILD)/views
# A speed grade's LEF is checked against release 1.0's, so 1.0's views are built first
BASE_VIEWS_DIR ?= build/ezhou_ldpc/views
VIEWS_WORK := $(BUILD)/views-work
VIEWS_TIMER := sta -no_splash -exit
VIEWS_FILES := ezhou_ldpc.gds ezhou_ldpc.lef ezhou_ldpc_SS.lib ezhou_ldpc_FF.lib ezhou_ldpc.v ezhou_ldpc.spef \
	ezhou_ldpc_func_SS.sdc ezhou_ldpc_func_FF.sdc ezhou_ldpc_shift_SS.sdc ezhou_ldpc_shift_FF.sdc \
	$(if $(filter spare metal,$(ECO_KIND)),ezhou_ldpc_spares.tsv)
views_libs = $$(if [ $$corner = SS ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)

views: $(FINAL_DIR)/ezhou_ldpc.gds
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)

	# Write a stand-alone SDC of each mode and corner from the project SDC, read on the final layout
	for mode in func shift; do for corner in SS FF; do \
		LIBS="$(views_libs)" NETLISTS=$(FINAL_DIR)/ezhou_ldpc.v TOP=ezhou_ldpc SPEF=$(RESULTS)/6_final.spef \
			SDC=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi) CORNER=$$corner STANDALONE_SDC=$(VIEWS_DIR)/ezhou_ldpc_$${mode}_$$corner.sdc \
			FIGURES=$(VIEWS_WORK)/$${mode}_$${corner}_project.tsv \
			$(VIEWS_TIMER) -threads $(THREADS) flow/check_views.tcl > $(VIEWS_WORK)/$${mode}_$${corner}_project.log 2>&1 \
			|| { tail -20 $(VIEWS_WORK)/$${mode}_$${corner}_project.log; exit 1; }; \
		grep "^views sdc:" $(VIEWS_WORK)/$${mode}_$${corner}_project.log; \
	done; done

	# Write the timing models a corner per session, from the functional SDC without the input driving cells,
	# which the model writer would count into every arc. Time the flat layout with the writer's own timer
	# and the delivered SDC as well, since the guard bands count the ports where it reads better than the
	# timer of the checks.
	for corner in SS FF; do \
		grep -v set_driving_cell $(VIEWS_DIR)/ezhou_ldpc_func_$$corner.sdc > $(VIEWS_WORK)/model_$$corner.sdc; \
		CORNER=$$corner LIBS="$(views_libs)" ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
			SDC=$(VIEWS_WORK)/model_$$corner.sdc LIB=$(VIEWS_WORK)/ezhou_ldpc_$$corner.raw.lib LEF=$(VIEWS_DIR)/ezhou_ldpc.lef \
			$(PNR) -exit flow/views.tcl > $(VIEWS_WORK)/model_$$corner.raw.log 2>&1 \
			|| { tail -20 $(VIEWS_WORK)/model_$$corner.raw.log; exit 1; }; \
		LIBS="$(views_libs)" ODB=$(RESULTS)/6_final.odb TOP=ezhou_ldpc SPEF=$(RESULTS)/6_final.spef \
			SDC=$(VIEWS_DIR)/ezhou_ldpc_func_$$corner.sdc FIGURES=$(VIEWS_WORK)/func_$${corner}_writer.tsv \
			$(PNR) -exit flow/check_views.tcl > $(VIEWS_WORK)/func_$${corner}_writer.log 2>&1 \
			|| { tail -20 $(VIEWS_WORK)/func_$${corner}_writer.log; exit 1; }; \
		$(PYTHON) scripts/write_views_lib.py --raw $(VIEWS_WORK)/ezhou_ldpc_$$corner.raw.lib \
			--out $(VIEWS_DIR)/ezhou_ldpc_$$corner.lib --spef $(RESULTS)/6_final.spef \
			--def $(FINAL_DIR)/ezhou_ldpc.def --sdc $(FUNC_SDC) --libs "$(views_libs)" \
			--reference $(VIEWS_WORK)/func_$${corner}_project.tsv --writer $(VIEWS_WORK)/func_$${corner}_writer.tsv || exit 1; \
	done

	# Copy the layout, netlist and parasitics as built
	cp $(FINAL_DIR)/ezhou_ldpc.gds $(FINAL_DIR)/ezhou_ldpc.v $(VIEWS_DIR)/
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/ezhou_ldpc.spef
	$(if $(filter spare metal,$(ECO_KIND)),$(PYTHON) scripts/write_spare_list.py --def $(FINAL_DIR)/ezhou_ldpc.def \
		--out $(VIEWS_DIR)/ezhou_ldpc_spares.tsv)

	# Check the views against the layout
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) --netlist $(FINAL_DIR)/ezhou_ldpc.v \
		--spef $(RESULTS)/6_final.spef --def $(FINAL_DIR)/ezhou_ldpc.def --sdc $(FUNC_SDC) \
		--slow-libs "$(SLOW_LIBS)" --fast-libs "$(FAST_LIBS)" \
		--timer "$(VIEWS_TIMER) -threads 1" --script flow/check_views.tcl --jobs $(THREADS)
	$(if $(GRADE)$(ECO),$(PYTHON) scripts/compare_lef.py --lef $(VIEWS_DIR)/ezhou_ldpc.lef --base $(BASE_VIEWS_DIR)/ezhou_ldpc.lef)

	# List the views with their sizes, sums and the commit that built them
	{ echo "# Ezhou-LDPC hand-off views"; \
	  echo "level $(LEVEL), core clock $(or $(EZHOU_CORE_PERIOD_PS),889) ps"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain | wc -l); \
	  if [ $$changed -eq 0 ]; then echo "work tree clean"; else echo "work tree not clean, $$changed paths changed"; fi; \
	  echo; \
	  cd $(VIEWS_DIR) && for file in $(VIEWS_FILES); do \
		printf '%12s  %s\n' $$(stat -c %s $$file) "$$(sha256sum $$file)"; \
	  done; } > $(VIEWS_DIR)/MANIFEST.txt
	cat $(VIEWS_DIR)/MANIFEST.txt

# The timing models compared table by table with another level's views, for example
# make ECO=eco3 compare-models MODEL_BASE_DIR=build/ezhou_ldpc_eco2/views
.PHONY: compare-models
compare-models:
	@test -n "$(MODEL_BASE_DIR)" || { echo "compare-models: give MODEL_BASE_DIR, the views folder to compare with"; exit 1; }
	for corner in SS FF; do \
		echo "compare models at $$corner: $(MODEL_BASE_DIR) -> $(VIEWS_DIR)"; \
		$(PYTHON) scripts/compare_models.py --old $(MODEL_BASE_DIR)/ezhou_ldpc_$$corner.lib \
			--new $(VIEWS_DIR)/ezhou_ldpc_$$corner.lib || exit 1; \
	done

# The spare groups of a level as a table of the integration notes
.PHONY: spare-table
spare-table: $(FINAL_DIR)/ezhou_ldpc.gds
	$(PYTHON) scripts/write_spare_list.py --def $(FINAL_DIR)/ezhou_ldpc.def --out $(BUILD)/spares.tsv \
		--table doc/tables/spares_$(LEVEL).rst --title "the final layout of $(LEVEL), commit $$(git rev-parse --short HEAD)"

# The spare groups and hold cells on the layout
.PHONY: spare-picture
spare-picture: $(FINAL_DIR)/ezhou_ldpc.gds
	mkdir -p doc/images
	$(PYTHON) eco/picture_spare.py --def $(FINAL_DIR)/ezhou_ldpc.def $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		--width 900 --out doc/images/$(LEVEL)_spares.png

# The views' GDS and SPEF against the start level's: placements added and gone, the area that
# differs on each layer, and the nets whose parasitics differ
.PHONY: views-diff
views-diff:
	@test -n "$(ECO_START)" || { echo "views-diff: give an ECO level"; exit 1; }
	$(or $(PYTHON_EXE),$(PYTHON)) eco/spare_views_diff.py --start-gds build/$(BASE_LEVEL)_$(ECO_START)/views/ezhou_ldpc.gds \
		--final-gds $(VIEWS_DIR)/ezhou_ldpc.gds --start-spef build/$(BASE_LEVEL)_$(ECO_START)/views/ezhou_ldpc.spef \
		--final-spef $(VIEWS_DIR)/ezhou_ldpc.spef
