# Ezhou-LDPC integration tables

# Tables of doc/integration.rst, written from the layout and sign-off run in $(BUILD).
# LAYOUT_RUN and LAYOUT_COMMIT name that layout in the tables' first line, so they must
# be given, for example LAYOUT_RUN=7 LAYOUT_COMMIT=abc1234.
INTEGRATION_WORK ?= build/integration$(patsubst ezhou_ldpc%,%,$(LEVEL))
INTEGRATION_TABLES ?= doc/tables

.PHONY: integration-tables
integration-tables: $(FINAL_DIR)/ezhou_ldpc.gds
	@test -n "$(LAYOUT_RUN)" -a -n "$(LAYOUT_COMMIT)" \
		|| { echo "integration-tables: give LAYOUT_RUN and LAYOUT_COMMIT of the layout in $(BUILD)"; exit 1; }
	@mkdir -p $(INTEGRATION_WORK)
	$(PYTHON) scripts/integration_tables.py --build $(BUILD) --run $(LAYOUT_RUN) --commit $(LAYOUT_COMMIT) \
		--timer "$(CHECK_TIMER)" --work $(INTEGRATION_WORK) --out $(INTEGRATION_TABLES) --signoff-config $(SIGNOFF_CONFIG) --limits signoff/$(BASE_LEVEL).limits.toml \
		--scan-enable $(CHECKS)/scan-enable/scan_enable.json
