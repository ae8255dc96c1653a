# Ezhou-LDPC build

PROJECT_DIR := $(abspath .)

# Speed grade. Empty builds release 1.0 at 1,125 MHz; GRADE=1250 builds the 1,250 MHz grade of the
# same RTL, outline and pins. Each grade has its own level name, build folder, sign-off configuration
# and design description. The constraints take the core period from EZHOU_CORE_PERIOD_PS, and the
# crossing and reset bounds with it; the grade's own layout settings are in flow/grade_GRADE.mk.
GRADE ?=
# Functional ECO. Empty builds the release 1.2 layout; ECO=eco1 builds release 1.3's ECO of that
# layout from the patches under eco/eco1, applied to a copy of the sources under build/eco1.
ECO ?=
# An ECO's settings may name the level that it starts from and the ECO whose patched sources it
# keeps (ECO 2 starts from ECO 1's layout and changes no function)
ifneq ($(ECO),)
include eco/$(ECO)/settings.mk
endif
ECO_KIND ?= patch
ECO_SOURCE ?= $(ECO)
# Patch sets of the level's sources, applied in this order (ECO 5's function builds on ECO 1's)
ECO_PATCH_SETS := $(ECO_PATCH_BASE) $(ECO_SOURCE)
BASE_LEVEL := ezhou_ldpc$(if $(GRADE),_$(GRADE))
LEVEL := $(BASE_LEVEL)$(if $(ECO),_$(ECO))
BASE_BUILD := build/$(BASE_LEVEL)
BUILD ?= build/$(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
ifneq ($(GRADE),)
export EZHOU_GRADE := $(GRADE)
export EZHOU_CORE_PERIOD_PS := $(shell echo $$(( (1000000 + $(GRADE) / 2) / $(GRADE) )))
endif
FLOW_CONFIG := flow/config.mk $(if $(GRADE),flow/grade_$(GRADE).mk)
# The bench runs the core clock at the grade's period, as the sign-off command runs it
BENCH_PERIOD := $(if $(GRADE),+period_ns=$(shell awk 'BEGIN { print $(EZHOU_CORE_PERIOD_PS) / 1000 }'))
PYTHON ?= python3

include tools/tools.mk
include tools/unit.mk

BASE_RTL_FILES := rtl/ezhou_pkg.sv $(filter-out rtl/ezhou_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Sources of the level: the repository's, or the patched copy of an ECO
SOURCE_DIR := $(if $(ECO),build/$(ECO_SOURCE),.)
RTL_FILES ?= $(if $(ECO),$(addprefix $(SOURCE_DIR)/,$(BASE_RTL_FILES)),$(BASE_RTL_FILES))
TB_DIR := $(SOURCE_DIR)/tb
# The bench reads its cases from the level's sources
BENCH_CASES := $(if $(ECO),+cases=$(abspath $(SOURCE_DIR))/tests/cases)
FUNC_SDC := constraints/ezhou_ldpc_func.sdc
# From release 1.6 a level's test mode times hold between the clocks with constraints of its own, and a
# later level may keep ECO 4's (ECO_SHIFT_SDC)
SHIFT_SDC := $(or $(ECO_SHIFT_SDC),$(if $(filter spare,$(ECO_KIND)),constraints/ezhou_ldpc_shift_$(ECO).sdc,constraints/ezhou_ldpc_shift.sdc))
LAYOUT_SDC := constraints/ezhou_ldpc_layout.sdc

# A threshold ECO (leakage or clock) keeps the synthesized netlist of its source level, the
# equivalence reference
START_DIR := $(if $(ECO_START),build/$(BASE_LEVEL)_$(ECO_START),$(BASE_BUILD))
SWAP_KINDS := leakage clock spare
SYNTH_DIR := $(if $(filter $(SWAP_KINDS),$(ECO_KIND)),build/$(BASE_LEVEL)_$(ECO_SOURCE)/synth,$(BUILD)/synth)
FLOORPLAN_DIR := $(BUILD)/floorplan
SCAN_DIR := $(BUILD)/scan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FINAL_DIR := $(BUILD)/final
RESULTS := $(BUILD)/results/asap7/ezhou_ldpc/base
NETLIST := $(SYNTH_DIR)/ezhou_ldpc.v

MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SLOW_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

.PHONY: bench-runs
.PHONY: all synth floorplan scan place cts route eco final bumps check-floorplan equivalence equivalence-final equivalence-placed early picture ci-flow ci model-test bench signoff views readme-picture clean FORCE
all: final

# A stage reruns only when the content of its inputs changes, so each signature file is
# rewritten only when the sums differ and its date then moves. Each layout stage also signs
# the previous stage's signature, since a hook can change a database and leave its DEF alike.
define signature
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| .*/| |'; $(if $(2),echo "$(2)";) } > $@.new
	@cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; echo "$@ changed"; }
endef

# Patched copy of the sources for an ECO: the RTL, model, bench and cases of the repository
# with the ECO's patches applied in name order. A patch that does not apply exactly fails.
ifneq ($(ECO),)
ECO_PATCH_DIR := eco/$(ECO_SOURCE)
ECO_PATCHES := $(foreach set,$(ECO_PATCH_SETS),$(sort $(wildcard eco/$(set)/*.patch)))
ECO_SOURCES := $(sort $(shell git ls-files rtl tb model tests/cases 2>/dev/null || find rtl tb model tests/cases -type f))
$(SOURCE_DIR)/inputs.sha: FORCE
	$(call signature,$(ECO_SOURCES) $(ECO_PATCHES))

$(SOURCE_DIR)/patched: $(SOURCE_DIR)/inputs.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in $(ECO_PATCH_DIR)"; exit 1; }
	rm -rf $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(SOURCE_DIR)/model $(SOURCE_DIR)/tests
	mkdir -p $(SOURCE_DIR)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(SOURCE_DIR)
	for patch in $(ECO_PATCHES); do \
		echo "eco-source: $$patch"; \
		patch -p1 -F0 -s --no-backup-if-mismatch -d $(SOURCE_DIR) < $$patch || exit 1; \
	done
	! find $(SOURCE_DIR) -name "*.rej" -o -name "*.orig" | grep . || { echo "eco-source: rejects left"; exit 1; }
	touch $@

# Both grades read the one patched copy, so its update is locked
.PHONY: eco-source
eco-source:
	@mkdir -p $(dir $(SOURCE_DIR))
	flock $(SOURCE_DIR).lock $(MAKE) --no-print-directory $(SOURCE_DIR)/patched
SOURCE_STAMP := eco-source
endif

# Synthesis
ifeq ($(filter $(SWAP_KINDS),$(ECO_KIND)),)
$(SYNTH_DIR)/inputs.sha: $(SOURCE_STAMP) FORCE
	$(call signature,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,core period $(or $(EZHOU_CORE_PERIOD_PS),889) ps)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(words $(RTL_FILES)) sources"
	$(call run_synthesis,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES))
	$(PYTHON) scripts/check_floorplan.py cells --netlist $@ --lef $(CELL_LEFS) --lef $(MACRO_LEFS) | tee $(SYNTH_DIR)/cells.txt

synth: $(NETLIST)
endif

# The level's synthesized netlist, made by the level that owns it. Levels that share one may run
# side by side, so it is made under a lock.
.PHONY: netlist
netlist:
	@mkdir -p $(SYNTH_DIR)
	flock $(SYNTH_DIR).lock $(MAKE) --no-print-directory ECO=$(ECO_SOURCE) synth

# Stage reports: timing in both modes at both corners, and the clock tree at SS
define report_stage
	for mode in func shift; do for corner in slow fast; do \
		ODB=$(RESULTS)/$(2).odb SDC=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi) \
			LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" \
			REPORT_DIR=$(1)/$$mode-$$corner PARASITICS=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
			$(PNR) -exit flow/report_stage.tcl > $(1)/$$mode-$$corner.log 2>&1 \
			|| { tail -20 $(1)/$$mode-$$corner.log; exit 1; }; \
		echo "$$mode $$corner:" $$(grep -E "^(wns|tns|hold|clock)" $(1)/$$mode-$$corner.log | tr '\n' ' '); \
	done; done
endef

ifeq ($(ECO),)
# Floorplan, macros, taps and power grid
$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call signature,$(NETLIST) $(FUNC_SDC) $(LAYOUT_SDC) flow/floorplan.py $(FLOW_CONFIG) flow/pdn.tcl)

$(FLOORPLAN_DIR)/ezhou_ldpc.def: $(FLOORPLAN_DIR)/inputs.sha
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --out $(FLOORPLAN_DIR)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(PNR) -exit flow/write_def.tcl > $(FLOORPLAN_DIR)/write_def.log

floorplan: $(FLOORPLAN_DIR)/ezhou_ldpc.def

# Scan flops, first placement and chains
$(SCAN_DIR)/inputs.sha: $(FLOORPLAN_DIR)/ezhou_ldpc.def FORCE
	$(call signature,$(FLOORPLAN_DIR)/inputs.sha $(FLOORPLAN_DIR)/ezhou_ldpc.def flow/scan_swap.tcl flow/scan_stitch.tcl $(FLOW_CONFIG))

$(SCAN_DIR)/ezhou_ldpc.def: $(SCAN_DIR)/inputs.sha
	mkdir -p $(SCAN_DIR)
	$(ORFS) do-3_1_place_gp_skip_io
	ODB=$(RESULTS)/3_1_place_gp_skip_io.odb DEF=$@ $(PNR) -exit flow/write_def.tcl > $(SCAN_DIR)/write_def.log
	sed -n '1,/^$$/p' $(SCAN_DIR)/chains.txt

scan: $(SCAN_DIR)/ezhou_ldpc.def

# Global placement, scan enable tree, resizing and legalization
$(PLACE_DIR)/inputs.sha: $(SCAN_DIR)/ezhou_ldpc.def FORCE
	$(call signature,$(SCAN_DIR)/inputs.sha $(SCAN_DIR)/ezhou_ldpc.def $(FUNC_SDC) $(LAYOUT_SDC) flow/scan_enable.tcl flow/place_padding.tcl $(FLOW_CONFIG))

# Global placement is followed by the stock resizing and legalization, so that the
# keep-out and supply checks see cells on their rows.
$(PLACE_DIR)/ezhou_ldpc.def: $(PLACE_DIR)/inputs.sha
	$(ORFS) do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ODB=$(RESULTS)/3_3_place_gp.odb DEF=$(PLACE_DIR)/global.def $(PNR) -exit flow/write_def.tcl > $(PLACE_DIR)/write_def.log
	ODB=$(RESULTS)/3_place.odb DEF=$@ $(PNR) -exit flow/write_def.tcl >> $(PLACE_DIR)/write_def.log
	for stage in 3_3_place_gp 3_place; do \
		ODB=$(RESULTS)/$$stage.odb SDC=$(FUNC_SDC) LIBS="$(SLOW_LIBS)" REPORT_DIR=$(PLACE_DIR)/$$stage \
			PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit flow/report_place.tcl > $(PLACE_DIR)/$$stage.log 2>&1 \
			|| { tail -20 $(PLACE_DIR)/$$stage.log; exit 1; }; \
		echo "$$stage:"; grep -E "^(wns|tns|hold|unconstrained|unpowered)" $(PLACE_DIR)/$$stage.log; \
	done

place: $(PLACE_DIR)/ezhou_ldpc.def

# Clock tree, with timing repaired behind it
$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/ezhou_ldpc.def FORCE
	$(call signature,$(PLACE_DIR)/inputs.sha $(PLACE_DIR)/ezhou_ldpc.def $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SDC) flow/cts_setup.tcl flow/cts_finish.tcl flow/scan_order.tcl flow/report_stage.tcl $(FLOW_CONFIG))

$(CTS_DIR)/ezhou_ldpc.def: $(CTS_DIR)/inputs.sha
	$(ORFS) do-4_1_cts do-4_cts
	ODB=$(RESULTS)/4_cts.odb DEF=$@ $(PNR) -exit flow/write_def.tcl > $(CTS_DIR)/write_def.log
	$(call report_stage,$(CTS_DIR),4_cts,placement)

cts: $(CTS_DIR)/ezhou_ldpc.def

# Global and detailed routing, with filler and decap cells
$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/ezhou_ldpc.def FORCE
	$(call signature,$(CTS_DIR)/inputs.sha $(CTS_DIR)/ezhou_ldpc.def $(FLOW_CONFIG))

$(ROUTE_DIR)/ezhou_ldpc.def: $(ROUTE_DIR)/inputs.sha
	$(ORFS) do-5_1_grt
	grep -E "GRT-0096|GRT-0097|[Oo]verflow" $(BUILD)/logs/asap7/ezhou_ldpc/base/5_1_grt.log | tail -5 || true
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(ROUTE_DIR)/ezhou_ldpc.odb
	ODB=$(RESULTS)/5_route.odb DEF=$@ $(PNR) -exit flow/write_def.tcl > $(ROUTE_DIR)/write_def.log

route: $(ROUTE_DIR)/ezhou_ldpc.def

# Timing ECO on the routed database, which the fill and GDS then take as 5_route.odb
$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/ezhou_ldpc.def FORCE
	$(call signature,$(ROUTE_DIR)/inputs.sha $(ROUTE_DIR)/ezhou_ldpc.def $(FUNC_SDC) $(LAYOUT_SDC) flow/eco.tcl)

$(ECO_DIR)/ezhou_ldpc.def: $(ECO_DIR)/inputs.sha
	ROUTED_ODB=$(ROUTE_DIR)/ezhou_ldpc.odb ECO_ODB=$(RESULTS)/5_route.odb ECO_DIR=$(ECO_DIR) \
		SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		EZHOU_SDC=$(LAYOUT_SDC) EZHOU_FUNC_SDC=$(FUNC_SDC) DONT_USE_CELLS="$(ECO_DONT_USE)" \
		$(PNR) -exit flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/eco.log
	ODB=$(RESULTS)/5_route.odb DEF=$@ $(PNR) -exit flow/write_def.tcl > $(ECO_DIR)/write_def.log

eco: $(ECO_DIR)/ezhou_ldpc.def

# Final report and GDS merge, copied to where sign-off reads them
$(FINAL_DIR)/inputs.sha: $(ECO_DIR)/ezhou_ldpc.def FORCE
	$(call signature,$(ECO_DIR)/inputs.sha $(ECO_DIR)/ezhou_ldpc.def flow/final_setup.tcl flow/report_stage.tcl $(FLOW_CONFIG))

$(FINAL_DIR)/ezhou_ldpc.gds: $(FINAL_DIR)/inputs.sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/ezhou_ldpc.def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/ezhou_ldpc.v
	cp $(RESULTS)/6_final.gds $@
	$(call report_stage,$(FINAL_DIR),6_final,extraction)

final: $(FINAL_DIR)/ezhou_ldpc.gds

else ifeq ($(ECO_KIND),leakage)
include eco/leakage.mk

else ifeq ($(ECO_KIND),clock)
include eco/clock.mk

else ifeq ($(ECO_KIND),spare)
include eco/spare.mk

else ifeq ($(ECO_KIND),metal)
include eco/metal.mk

else
# Functional ECO on the base level's final layout, which must be built first. The patch is
# derived from the two synthesized netlists, applied, placed and routed on the routed database,
# repaired, and handed to the stock flow's fill, report and GDS steps.
START_RESULTS := $(START_DIR)/results/asap7/ezhou_ldpc/base
PATCH_DIR := $(BUILD)/patch
APPLY_DIR := $(BUILD)/apply

.PHONY: base-final patch apply
base-final:
	$(MAKE) --no-print-directory ECO= final

$(PATCH_DIR)/inputs.sha: $(NETLIST) base-final FORCE
	$(call signature,$(START_DIR)/synth/ezhou_ldpc.v $(NETLIST) eco/netlist_patch.py $(ECO_PATCH_DIR)/registers.txt)

$(PATCH_DIR)/patch.tcl: $(PATCH_DIR)/inputs.sha
	$(PYTHON) eco/netlist_patch.py --base $(START_DIR)/synth/ezhou_ldpc.v --new $(NETLIST) \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach lib,$(filter-out %fakeram_256x64.lib %fakeram_256x128.lib,$(SLOW_LIBS)),--lib $(lib)) \
		--prefix $(ECO)_ --expect $(ECO_PATCH_DIR)/registers.txt --out $@.new --summary $(PATCH_DIR)/summary.json
	mv $@.new $@

patch: $(PATCH_DIR)/patch.tcl

# Patch, place and route on the start layout's routed database, then repair what the patch touched
$(APPLY_DIR)/inputs.sha: $(PATCH_DIR)/patch.tcl base-final FORCE
	$(call signature,$(PATCH_DIR)/patch.tcl $(START_DIR)/final/ezhou_ldpc.def $(START_DIR)/cts/chains.txt \
		$(FUNC_SDC) $(LAYOUT_SDC) eco/apply.tcl eco/repair.tcl $(ECO_PATCH_DIR)/settings.mk,setup margin $(ECO_SETUP_MARGIN) ps)

$(APPLY_DIR)/3_repair.odb: $(APPLY_DIR)/inputs.sha
	rm -rf $(APPLY_DIR)/*.odb $(CTS_DIR) && mkdir -p $(CTS_DIR)
	START_ODB=$(START_RESULTS)/6_final.odb START_CHAINS=$(START_DIR)/cts/chains.txt PATCH_TCL=$(PATCH_DIR)/patch.tcl \
		ECO_PREFIX=$(ECO)_ ECO_DIR=$(APPLY_DIR) ECO_CHAINS=$(CTS_DIR)/chains.txt \
		$(PNR) -exit eco/apply.tcl > $(APPLY_DIR)/apply.log 2>&1 || { tail -20 $(APPLY_DIR)/apply.log; exit 1; }
	grep "^eco:" $(APPLY_DIR)/apply.log
	ECO_DIR=$(APPLY_DIR) ECO_ODB=$@ SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		EZHOU_SDC=$(LAYOUT_SDC) EZHOU_FUNC_SDC=$(FUNC_SDC) DONT_USE_CELLS="$(ECO_DONT_USE)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		$(PNR) -exit eco/repair.tcl > $(APPLY_DIR)/repair.log 2>&1 || { tail -20 $(APPLY_DIR)/repair.log; exit 1; }
	grep "^eco:" $(APPLY_DIR)/repair.log

apply: $(APPLY_DIR)/3_repair.odb

# Frozen exceptions of the ECO's sign-off configuration, from what the stage added, removed and rewired
.PHONY: frozen-except check-frozen-except
frozen-except: $(APPLY_DIR)/3_repair.odb
	$(PYTHON) eco/frozen_except.py --cells $(APPLY_DIR)/cells.txt --summary $(PATCH_DIR)/summary.json --config $(SIGNOFF_CONFIG)
check-frozen-except: $(APPLY_DIR)/3_repair.odb
	$(PYTHON) eco/frozen_except.py --cells $(APPLY_DIR)/cells.txt --summary $(PATCH_DIR)/summary.json --config $(SIGNOFF_CONFIG) --check

# Final report and GDS merge of the patched layout, by the stock flow's steps, with the start
# layout's floorplan settings
$(FINAL_DIR)/inputs.sha: $(APPLY_DIR)/3_repair.odb FORCE
	$(call signature,$(APPLY_DIR)/inputs.sha $(APPLY_DIR)/3_repair.odb flow/final_setup.tcl flow/report_stage.tcl $(FLOW_CONFIG))

$(FINAL_DIR)/ezhou_ldpc.gds: $(FINAL_DIR)/inputs.sha
	mkdir -p $(FLOORPLAN_DIR) $(SCAN_DIR) $(RESULTS)
	cp $(START_DIR)/floorplan/floorplan.mk $(START_DIR)/floorplan/macros.tcl $(START_DIR)/floorplan/pins.tcl \
		$(START_DIR)/floorplan/inputs.sha $(FLOORPLAN_DIR)/
	ODB=$(APPLY_DIR)/1_patch.odb DEF=$(SCAN_DIR)/ezhou_ldpc.def $(PNR) -exit flow/write_def.tcl > $(SCAN_DIR)/write_def.log
	rm -f $(RESULTS)/6_*
	cp $(APPLY_DIR)/3_repair.odb $(RESULTS)/5_route.odb
	cp $(START_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/ezhou_ldpc.def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/ezhou_ldpc.v
	cp $(RESULTS)/6_final.gds $@
	$(call report_stage,$(FINAL_DIR),6_final,extraction)

final: $(FINAL_DIR)/ezhou_ldpc.gds
endif

# Bump feed points for the drop analysis, placed on the final M9 straps
bumps: $(FINAL_DIR)/ezhou_ldpc.gds
	$(PYTHON) flow/bumps.py --def $(FINAL_DIR)/ezhou_ldpc.def --toml signoff/ezhou_ldpc_common.toml

# Checks against the floorplan and scan targets
check-floorplan: $(PLACE_DIR)/ezhou_ldpc.def
	$(PYTHON) scripts/check_floorplan.py placed --netlist $(NETLIST) --floorplan $(FLOORPLAN_DIR)/ezhou_ldpc.def \
		--placed $(PLACE_DIR)/ezhou_ldpc.def --config flow/config.mk --lef $(CELL_LEFS) --lef $(MACRO_LEFS) \
		--report $(PLACE_DIR)/3_place.log

# Equivalence of the synthesized netlist and the RTL
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
equivalence: $(NETLIST)
	$(call run_equivalence,$(EQUIVALENCE_DIR),$(NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES),$(SLOW_LIBS))

# Equivalence of the final netlist, with the scan chains held in capture. The synthesis stages guide
# the pairing of registers, so a metal fix takes those of the synthesis that its layout descends from.
EQUIVALENCE_FINAL_DIR = $(realpath $(BUILD))/equivalence-final
EQUIVALENCE_STAGES := $(if $(filter metal,$(ECO_KIND)),build/$(BASE_LEVEL)_$(ECO_PATCH_BASE)/synth/stages,$(SYNTH_DIR)/stages)
equivalence-final: $(FINAL_DIR)/ezhou_ldpc.gds
	$(call run_equivalence,$(EQUIVALENCE_FINAL_DIR),$(FINAL_DIR)/ezhou_ldpc.v,$(EQUIVALENCE_STAGES),$(RTL_FILES),$(SLOW_LIBS),scan_out,scan_en: 0)

# Equivalence of the placed netlist, the last one of the flow that CI runs
EQUIVALENCE_PLACED_DIR = $(realpath $(BUILD))/equivalence-placed
equivalence-placed: $(PLACE_DIR)/ezhou_ldpc.def
	ODB=$(RESULTS)/3_place.odb NETLIST=$(PLACE_DIR)/ezhou_ldpc.v $(PNR) -exit flow/write_verilog.tcl > $(PLACE_DIR)/write_verilog.log
	$(call run_equivalence,$(EQUIVALENCE_PLACED_DIR),$(PLACE_DIR)/ezhou_ldpc.v,$(SYNTH_DIR)/stages,$(RTL_FILES),$(SLOW_LIBS),scan_out,scan_en: 0)

# Constraints and taps before routing. CI places only the levels without an ECO, so an ECO level
# is judged on its synthesized netlist, which has no taps.
EARLY_INPUT := $(if $(ECO),$(NETLIST),$(PLACE_DIR)/ezhou_ldpc.def)
EARLY_JOBS ?=
early: $(if $(ECO),netlist,$(EARLY_INPUT))
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

# Layout picture
picture: $(BUILD)/picture/ezhou_ldpc.png
$(BUILD)/picture/ezhou_ldpc.png: $(FINAL_DIR)/ezhou_ldpc.gds flow/picture.tcl
	mkdir -p $(dir $@)
	DEF=$(FINAL_DIR)/ezhou_ldpc.def PNG=$@ LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
		$(PICTURE) flow/picture.tcl > $(dir $@)picture.log 2>&1 || { tail -20 $(dir $@)picture.log; exit 1; }

# Small picture for the README, committed with the figures it shows
readme-picture: $(FINAL_DIR)/ezhou_ldpc.gds flow/readme_picture.py
	mkdir -p doc/images
	$(PYTHON) flow/readme_picture.py --def $(FINAL_DIR)/ezhou_ldpc.def \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --out doc/images/$(LEVEL)_units.png

# The ECO's cells in red on its final layout, committed with the figures it shows
.PHONY: eco-picture
eco-picture: $(FINAL_DIR)/ezhou_ldpc.gds eco/picture.py
	@test -n "$(ECO)" || { echo "eco-picture: give ECO"; exit 1; }
	mkdir -p doc/images
	$(PYTHON) eco/picture.py --def $(FINAL_DIR)/ezhou_ldpc.def --start-def $(START_DIR)/final/ezhou_ldpc.def \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --width 900 --out doc/images/$(LEVEL)_cells.png

# The layout's cells by threshold, those swapped by a leakage ECO marked, committed with the figures
.PHONY: threshold-picture
threshold-picture: $(FINAL_DIR)/ezhou_ldpc.gds eco/picture_vt.py
	mkdir -p doc/images
	$(PYTHON) eco/picture_vt.py --def $(FINAL_DIR)/ezhou_ldpc.def $(if $(filter $(SWAP_KINDS),$(ECO_KIND)),--start-def $(START_DIR)/final/ezhou_ldpc.def) \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --width 900 --out doc/images/$(LEVEL)_threshold.png

ci-flow: place check-floorplan equivalence equivalence-placed

# Design description of the grade, written from design.json with the grade's core period
.PHONY: grade-design check-grade-design
grade-design:
	@test -n "$(GRADE)" || { echo "grade-design: give GRADE"; exit 1; }
	$(PYTHON) scripts/write_grade_design.py --period-ps $(EZHOU_CORE_PERIOD_PS) --out design_$(GRADE).json
check-grade-design:
	@test -n "$(GRADE)" || { echo "check-grade-design: give GRADE"; exit 1; }
	$(PYTHON) scripts/write_grade_design.py --period-ps $(EZHOU_CORE_PERIOD_PS) --out design_$(GRADE).json --check

# Design description of an ECO level, written from its base level's with the patched sources
BASE_DESIGN := $(if $(GRADE),design_$(GRADE).json,design.json)
.PHONY: eco-design check-eco-design
ECO_TEST_LISTS = $(foreach set,$(ECO_PATCH_SETS),--tests eco/$(set)/bench_tests.txt)
eco-design:
	@test -n "$(ECO)" || { echo "eco-design: give ECO"; exit 1; }
	$(PYTHON) scripts/write_eco_design.py --base $(BASE_DESIGN) --eco $(ECO) $(ECO_TEST_LISTS) --out design_$(LEVEL:ezhou_ldpc_%=%).json
check-eco-design:
	@test -n "$(ECO)" || { echo "check-eco-design: give ECO"; exit 1; }
	$(PYTHON) scripts/write_eco_design.py --base $(BASE_DESIGN) --eco $(ECO) $(ECO_TEST_LISTS) --out design_$(LEVEL:ezhou_ldpc_%=%).json --check

# Model self-test, testbench and mutants on the RTL
model-test:
	$(PYTHON) model/test_model.py

bench: $(SOURCE_STAMP)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# The bench's runs alone, as CI runs them on an ECO's patched design
bench-runs: $(SOURCE_STAMP)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench-runs

# Whole sign-off from a clean checkout: every level of both grades built (release 1.2's layout to
# GDS with its timing ECO, then ECO 1 to ECO 5 on it in turn), then the sign-off command and the
# project's own checks on the two newest levels of each grade, at most SIGNOFF_PARALLEL at a time,
# since four at once ran the machine out of memory. SIGNOFF_ARGS goes to every level, and
# ECO_SIGNOFF_ARGS to ECO5_SIGNOFF_ARGS to one ECO level alone (--record renews a level's rows in
# runs/signoff.csv). A level that fails does not stop the others (-k). Each level builds and runs
# its checks one step at a time, since the stock flow's steps are not ordered for a parallel make.
# With GRADE or ECO set, only that level is built and signed off.
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?=
ECO2_SIGNOFF_ARGS ?=
ECO3_SIGNOFF_ARGS ?=
ECO4_SIGNOFF_ARGS ?=
ECO5_SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 3
SIGNOFF_LEVELS := signoff-eco5 signoff-eco5-1250 signoff-eco4 signoff-eco4-1250
SIGNOFF_ALL_LEVELS := $(SIGNOFF_LEVELS) signoff-eco3 signoff-eco3-1250 signoff-eco2 signoff-eco2-1250 signoff-base \
	signoff-base-1250 signoff-eco1 signoff-eco1-1250
RELEASE_HASHES := eco/release_hashes.txt
.PHONY: signoff-run signoff-levels signoff-all-levels signoff-build signoff-build-1250 signoff-all release-hashes \
	$(SIGNOFF_ALL_LEVELS) validate
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory -j 1 checks

# The release bars of a level, in a folder of their own, with the grade's period in the environment
.PHONY: signoff-release
signoff-release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-release
ifeq ($(ECO)$(GRADE),)
signoff:
	$(MAKE) --no-print-directory -j 2 signoff-build signoff-build-1250
	$(MAKE) --no-print-directory release-hashes
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) signoff-levels
signoff-all:
	$(MAKE) --no-print-directory -j 2 signoff-build signoff-build-1250
	$(MAKE) --no-print-directory release-hashes
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) signoff-all-levels

# Releases 1.2 to 1.5's final DEF and GDS against their releases' own
release-hashes:
	$(PYTHON) eco/release_hashes.py --list $(RELEASE_HASHES)
signoff-build:
	$(MAKE) --no-print-directory -j 1 final bumps
	$(MAKE) --no-print-directory -j 1 ECO=eco1 final
	$(MAKE) --no-print-directory -j 1 ECO=eco2 final
	$(MAKE) --no-print-directory -j 1 ECO=eco3 final
	$(MAKE) --no-print-directory -j 1 ECO=eco4 final
	$(MAKE) --no-print-directory -j 1 ECO=eco5 final
signoff-build-1250:
	$(MAKE) --no-print-directory -j 1 GRADE=1250 final
	$(MAKE) --no-print-directory -j 1 GRADE=1250 ECO=eco1 final
	$(MAKE) --no-print-directory -j 1 GRADE=1250 ECO=eco2 final
	$(MAKE) --no-print-directory -j 1 GRADE=1250 ECO=eco3 final
	$(MAKE) --no-print-directory -j 1 GRADE=1250 ECO=eco4 final
	$(MAKE) --no-print-directory -j 1 GRADE=1250 ECO=eco5 final
signoff-levels: $(SIGNOFF_LEVELS)
signoff-all-levels: $(SIGNOFF_ALL_LEVELS)
signoff-base:
	$(MAKE) --no-print-directory -j 1 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS)"
signoff-base-1250:
	$(MAKE) --no-print-directory -j 1 GRADE=1250 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS)"
signoff-eco1:
	$(MAKE) --no-print-directory -j 1 ECO=eco1 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS) $(ECO_SIGNOFF_ARGS)"
signoff-eco1-1250:
	$(MAKE) --no-print-directory -j 1 GRADE=1250 ECO=eco1 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS) $(ECO_SIGNOFF_ARGS)"
signoff-eco2:
	$(MAKE) --no-print-directory -j 1 ECO=eco2 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS) $(ECO2_SIGNOFF_ARGS)"
signoff-eco2-1250:
	$(MAKE) --no-print-directory -j 1 GRADE=1250 ECO=eco2 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS) $(ECO2_SIGNOFF_ARGS)"
signoff-eco3:
	$(MAKE) --no-print-directory -j 1 ECO=eco3 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS) $(ECO3_SIGNOFF_ARGS)"
signoff-eco3-1250:
	$(MAKE) --no-print-directory -j 1 GRADE=1250 ECO=eco3 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS) $(ECO3_SIGNOFF_ARGS)"
signoff-eco4:
	$(MAKE) --no-print-directory -j 1 ECO=eco4 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS) $(ECO4_SIGNOFF_ARGS)"
signoff-eco4-1250:
	$(MAKE) --no-print-directory -j 1 GRADE=1250 ECO=eco4 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS) $(ECO4_SIGNOFF_ARGS)"
signoff-eco5:
	$(MAKE) --no-print-directory -j 1 ECO=eco5 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS) $(ECO5_SIGNOFF_ARGS)"
signoff-eco5-1250:
	$(MAKE) --no-print-directory -j 1 GRADE=1250 ECO=eco5 signoff-run SIGNOFF_ARGS="$(SIGNOFF_ARGS) $(ECO5_SIGNOFF_ARGS)"
else
signoff: final
	$(MAKE) --no-print-directory signoff-run
endif

# Keys and limits of the level's sign-off configuration, without running a check
validate:
	signoff validate $(SIGNOFF_CONFIG)

# Early sign-off of every level of both grades: the levels without an ECO on the DEF that CI
# placed, the ECO levels on their synthesized netlists
CI_ECO_LEVELS := eco1 eco2 eco3 eco4 eco5
EARLY_ECO_LEVELS := $(addprefix early-,$(CI_ECO_LEVELS))
EARLY_LEVELS := early-base early-base-1250 $(EARLY_ECO_LEVELS) $(addsuffix -1250,$(EARLY_ECO_LEVELS))
# A placed level takes about 2.5 times as long as a netlist on one core, so it gets three cores
# and ends about when the ECO levels on one core each do
EARLY_PARALLEL ?= 12
EARLY_BASE_JOBS ?= 3
EARLY_ECO_JOBS ?= 1
.PHONY: early-levels $(EARLY_LEVELS)

# Make the ECO levels' netlists one at a time first, so that no two syntheses run side by side.
# Then run EARLY_PARALLEL levels at once. Each level's log is printed whole when the level ends,
# and a failing level does not stop the others.
early-levels:
	for eco in $(CI_ECO_LEVELS); do \
		$(MAKE) --no-print-directory ECO=$$eco netlist && $(MAKE) --no-print-directory GRADE=1250 ECO=$$eco netlist || exit 1; \
	done
	$(MAKE) --no-print-directory -k -j $(EARLY_PARALLEL) --output-sync=recurse $(EARLY_LEVELS)

early-base:
	$(MAKE) --no-print-directory -j 1 early EARLY_JOBS=$(EARLY_BASE_JOBS)

early-base-1250:
	$(MAKE) --no-print-directory -j 1 GRADE=1250 early EARLY_JOBS=$(EARLY_BASE_JOBS)

$(EARLY_ECO_LEVELS): early-%:
	$(MAKE) --no-print-directory -j 1 ECO=$* early EARLY_JOBS=$(EARLY_ECO_JOBS)

$(addsuffix -1250,$(EARLY_ECO_LEVELS)): early-%-1250:
	$(MAKE) --no-print-directory -j 1 GRADE=1250 ECO=$* early EARLY_JOBS=$(EARLY_ECO_JOBS)

# Continuous integration: the README's test command. Release 1.0's steps, the 1,250 MHz grade's
# design description, flow through placement and floorplan and scan check, ECO 1's and ECO 5's
# patched sources, ECO 5's bench runs and framing fault, then the early sign-off of every level.
ci: model-test bench formal-mutant19 ci-flow
	$(MAKE) GRADE=1250 check-grade-design place check-floorplan
	$(MAKE) ECO=eco1 eco-source check-eco-design
	$(MAKE) GRADE=1250 ECO=eco1 check-eco-design
	$(MAKE) ECO=eco5 eco-source check-eco-design bench-runs check-metal-faults
	$(MAKE) GRADE=1250 ECO=eco5 check-eco-design
	$(MAKE) early-levels

clean:
	rm -rf $(BUILD)

# Project checks that the sign-off command does not make
include checks.mk

# Hand-off views and their checks
include views.mk

# Formal proofs of mutants
include formal.mk

# Tables of the integration notes, generated from the layout
include integration.mk

# Worst setup endpoints of a stage at SS, grouped by where they start and end
# (STAGE=3_place, 4_cts, 5_1_grt or 6_final; the stage's database must exist)
ENDPOINT_STAGE ?= 4_cts
ENDPOINT_COUNT ?= 200
.PHONY: report-endpoints
report-endpoints:
	@mkdir -p $(BUILD)/endpoints
	LIBS="$(SLOW_LIBS)" ODB=$(RESULTS)/$(ENDPOINT_STAGE).odb SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		PARASITICS=$(if $(filter 6_final,$(ENDPOINT_STAGE)),extraction,placement) \
		PROPAGATED=$(if $(filter 3_%,$(ENDPOINT_STAGE)),0,1) COUNT=$(ENDPOINT_COUNT) \
		OUT=$(BUILD)/endpoints/$(ENDPOINT_STAGE).json.raw \
		$(PNR) -exit scripts/report_endpoints.tcl > $(BUILD)/endpoints/$(ENDPOINT_STAGE).log 2>&1 \
		|| { tail -20 $(BUILD)/endpoints/$(ENDPOINT_STAGE).log; exit 1; }
	$(PYTHON) scripts/report_endpoints.py --paths $(BUILD)/endpoints/$(ENDPOINT_STAGE).json.raw \
		--log $(BUILD)/endpoints/$(ENDPOINT_STAGE).log --stage "$(LEVEL) $(ENDPOINT_STAGE)" --count $(ENDPOINT_COUNT) \
		--out $(BUILD)/endpoints/$(ENDPOINT_STAGE).json | tee $(BUILD)/endpoints/$(ENDPOINT_STAGE).txt
