# Ezhou-LDPC hand-off views

# Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC. The
# timing models come from an SDC without the input driving cells, which the
# model would otherwise count into every arc.
VIEWS_DIR := $(BUILD)/views
views: $(FINAL_DIR)/ezhou_ldpc.gds
	mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS_DIR)/views_func.sdc
	for corner in slow fast; do \
		CORNER=$$corner ODB=$(RESULTS)/6_final.odb SDC=$(VIEWS_DIR)/views_func.sdc \
			LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" \
			LIB=$(VIEWS_DIR)/ezhou_ldpc_$$corner.lib LEF=$(VIEWS_DIR)/ezhou_ldpc.lef PLATFORM_DIR=$(PLATFORM_DIR) \
			$(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(FINAL_DIR)/ezhou_ldpc.gds $(FINAL_DIR)/ezhou_ldpc.v $(VIEWS_DIR)/
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/ezhou_ldpc.spef
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_DIR)/
	ls -l $(VIEWS_DIR)
