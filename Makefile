# Ezhou-LDPC build

PROJECT_DIR := $(abspath .)
BUILD ?= build/ezhou_ldpc
PYTHON ?= python3

include tools/tools.mk

RTL_FILES ?= rtl/ezhou_pkg.sv $(filter-out rtl/ezhou_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/ezhou_ldpc_func.sdc
SHIFT_SDC := constraints/ezhou_ldpc_shift.sdc

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
RESULTS := $(BUILD)/results/asap7/ezhou_ldpc/base
NETLIST := $(SYNTH_DIR)/ezhou_ldpc.v

MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SLOW_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

.PHONY: all synth floorplan place check-floorplan eqcheck early picture ci-flow clean FORCE
all: place

# A stage reruns only when the content of its inputs changes, so each signature file is
# rewritten only when the sums differ and its date then moves.
define signature
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sed 's| .*/| |' > $@.new
	@cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; echo "$@ changed"; }
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call signature,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(words $(RTL_FILES)) sources"
	$(call run_synthesis,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES))
	$(PYTHON) scripts/check_floorplan.py cells --netlist $@ --lef $(CELL_LEFS) --lef $(MACRO_LEFS) | tee $(SYNTH_DIR)/cells.txt

synth: $(NETLIST)

# Floorplan, macros, taps and power grid
$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call signature,$(NETLIST) $(FUNC_SDC) flow/floorplan.py flow/config.mk flow/pdn.tcl)

$(FLOORPLAN_DIR)/ezhou_ldpc.def: $(FLOORPLAN_DIR)/inputs.sha
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --out $(FLOORPLAN_DIR)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(PNR) -exit flow/write_def.tcl > $(FLOORPLAN_DIR)/write_def.log

floorplan: $(FLOORPLAN_DIR)/ezhou_ldpc.def

# Global placement
$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/ezhou_ldpc.def FORCE
	$(call signature,$(FLOORPLAN_DIR)/ezhou_ldpc.def $(FUNC_SDC) flow/config.mk)

# Global placement is followed by the stock resizing and legalization, so that the
# keep-out and supply checks see cells on their rows.
$(PLACE_DIR)/ezhou_ldpc.def: $(PLACE_DIR)/inputs.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ODB=$(RESULTS)/3_3_place_gp.odb DEF=$(PLACE_DIR)/global.def $(PNR) -exit flow/write_def.tcl > $(PLACE_DIR)/write_def.log
	ODB=$(RESULTS)/3_place.odb DEF=$@ $(PNR) -exit flow/write_def.tcl >> $(PLACE_DIR)/write_def.log
	for stage in 3_3_place_gp 3_place; do \
		ODB=$(RESULTS)/$$stage.odb SDC=$(FUNC_SDC) LIBS="$(SLOW_LIBS)" REPORT_DIR=$(PLACE_DIR)/$$stage \
			PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit flow/report_place.tcl > $(PLACE_DIR)/$$stage.log 2>&1 \
			|| { tail -20 $(PLACE_DIR)/$$stage.log; exit 1; }; \
		echo "$$stage:"; grep -E "^(wns|tns|hold|unconstrained|unpowered)" $(PLACE_DIR)/$$stage.log; \
	done

place: $(PLACE_DIR)/ezhou_ldpc.def

# Checks against the floorplan and scan targets
check-floorplan: $(PLACE_DIR)/ezhou_ldpc.def
	$(PYTHON) scripts/check_floorplan.py placed --netlist $(NETLIST) --floorplan $(FLOORPLAN_DIR)/ezhou_ldpc.def \
		--placed $(PLACE_DIR)/ezhou_ldpc.def --config flow/config.mk --lef $(CELL_LEFS) --lef $(MACRO_LEFS) \
		--report $(PLACE_DIR)/3_place.log

# Equivalence of the synthesized netlist and the RTL
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
eqcheck: $(NETLIST)
	$(call run_eqcheck,$(EQCHECK_DIR),$(NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES),$(SLOW_LIBS))

# Constraints and taps before routing
early: $(PLACE_DIR)/ezhou_ldpc.def
	signoff run signoff/ezhou_ldpc.toml --early $(PLACE_DIR)/ezhou_ldpc.def

# Layout picture
picture: $(BUILD)/picture/ezhou_ldpc.png
$(BUILD)/picture/ezhou_ldpc.png: $(PLACE_DIR)/ezhou_ldpc.def flow/picture.tcl
	mkdir -p $(dir $@)
	DEF=$(PLACE_DIR)/ezhou_ldpc.def PNG=$@ LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
		$(PICTURE) flow/picture.tcl > $(dir $@)picture.log 2>&1 || { tail -20 $(dir $@)picture.log; exit 1; }

ci-flow: place check-floorplan early eqcheck

clean:
	rm -rf $(BUILD)
