# Tool settings for the Ezhou-LDPC flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# Synthesis
SYNTH_TOOL := gatesyn
define run_synthesis
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(abspath $(1)) SYNTH_SDC=$(abspath $(2)) SYNTH_RTL="$(abspath $(3))" \
		$(SYNTH_TOOL) $(PROJECT_DIR)/tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]|Error" $(1)/synth.log || true
endef

# Equivalence of a netlist and the RTL. The checker refuses paths through links and inputs in its
# working folder, so it runs in the real folder with its inputs one folder below.
# Arguments: folder, netlist, stages of synthesis, RTL, libraries, output ports that the netlist
# drives and the RTL ties off (scan_out), and the inputs to hold (scan_en: 0).
EQCHECK := eqcheck

# Unknowns of the reference are free inputs (golden_x: free), so the netlist must agree with the
# RTL for every value they take. The checker's default would let the netlist choose them.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	PORTS="$(6)" perl -0pe 'for $$port (split " ", $$ENV{PORTS}) { \
		s/(module\s+\S+\s*\([^;]*?),\s*\Q$$port\E\b/$$1/; s/\boutput\s+(\[\d+:\d+\]\s*)?\Q$$port\E\s*;/wire $$1$$port;/ }' \
		$(2) > $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	$(SYNTH_TOOL) ref --top ezhou_ldpc $(foreach lib,$(5),--lib $(lib)) $(foreach port,$(6),--remove-port $(port)) \
		-o $(1)/in/ref.v --findings $(1)/in/ref.findings \
		$(abspath $(4)) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@echo "equivalence: reference $$(grep -c . $(1)/in/ref.findings) findings, $$(grep -c '^x ' $(1)/in/ref.findings) of kind x"
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ezhou_ldpc'"; \
	  echo "verilog_design2_top: 'ezhou_ldpc'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  $(if $(7),echo "constants: {$(7)}";) \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	@echo "equivalence: $(notdir $(2)) against the RTL in $(1)"
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
		echo "equivalence: exit $$status"; exit $$status
endef
comma := ,

# Place and route, run through the stock flow
PNR_EXE := /usr/local/bin/laypnr
PNR := $(PNR_EXE) -no_splash -threads $(THREADS)
ORFS_VARIABLES := OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	BUILD_DIR=$(abspath $(BUILD)) $(ORFS_VARIABLES)

# Pictures come from the open tool, since the router draws none
PICTURE_EXE := openroad
PICTURE := QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_splash -exit

# Tools that the flow and its checks call, looked up on the path
FLOW_TOOLS := signoff verilator yosys sby yices-smt2 openroad sta klayout $(SYNTH_TOOL) $(PNR_EXE) $(PICTURE_EXE) $(EQCHECK) poppy
.PHONY: tool-check
tool-check:
	@for tool in $(FLOW_TOOLS); do \
		command -v $$tool >/dev/null || { echo "tool-check: missing $$tool"; exit 1; }; \
	done; echo "tool-check: $(words $(FLOW_TOOLS)) tools found"
