# Project checks beyond the sign-off command

CHECKS := build/checks$(patsubst ezhou_ldpc%,%,$(LEVEL))
CHECK_NETLIST ?= $(FINAL_DIR)/ezhou_ldpc.v
CHECK_SPEF ?= $(RESULTS)/6_final.spef
CHECK_CHAINS ?= $(CTS_DIR)/chains.txt
CHECK_SYNTH ?= $(NETLIST)
# Sessions of an ECO stage that read the constraints
ECO_SESSION_LOGS := $(if $(filter leakage clock spare metal,$(ECO_KIND)),$(sort $(wildcard $(BUILD)/$(ECO_KIND)/*.log)),$(APPLY_DIR)/apply.log $(APPLY_DIR)/repair.log)
SRAM_MODELS := $(abspath tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv)
GATE_MODEL := $(abspath tb/models/ICGx2_ASAP7_75t_R.sv)
TYPICAL_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
POWER_RUNS := workload idle partial

include tools/checks.mk

.PHONY: check-eco-faults
PHONY_LEAKAGE := report-leakage
.PHONY: $(PHONY_LEAKAGE)
.PHONY: checks check-inputs check-scan check-reset check-clock-tree check-cells check-power check-power-report check-faults check-grade-faults report-sram report-scan-enable report-hold report-shift-power
checks: $(SOURCE_STAMP) check-inputs check-cells check-reset check-scan check-clock-tree check-power check-exceptions report-sram report-scan-enable report-hold report-shift-power report-leakage \
	$(if $(filter spare metal,$(ECO_KIND)),check-spares)
	sha256sum $(CHECK_NETLIST) $(CHECK_SPEF) $(CHECK_CHAINS) $(CHECK_SYNTH) | cmp -s - $(CHECKS)/inputs.sha \
		|| { echo "FAIL checks: the layout changed during the run"; exit 1; }

# Record the inputs, so that a layout rebuilt during the run is seen
check-inputs:
	@mkdir -p $(CHECKS)
	sha256sum $(CHECK_NETLIST) $(CHECK_SPEF) $(CHECK_CHAINS) $(CHECK_SYNTH) | tee $(CHECKS)/inputs.sha

# Scan shift through every chain of the final netlist
check-scan:
	@mkdir -p $(CHECKS)/scan
	$(PYTHON) scripts/check_scan.py prepare --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
		$(foreach model,$(SRAM_MODELS),--model $(model)) --out $(CHECKS)/scan
	$(call check_simulate,$(CHECKS)/scan/files.f,scan_check,$(CHECKS)/scan/sim.log,)
	$(PYTHON) scripts/check_scan.py judge --chains $(CHECK_CHAINS) --log $(CHECKS)/scan/sim.log

# Control outputs after both resets, from an unknown state, on the RTL, the synthesized and the final netlist
check-reset:
	@mkdir -p $(CHECKS)/reset
	$(PYTHON) scripts/check_reset.py prepare --out $(CHECKS)/reset/rtl --rtl-root $(SOURCE_DIR) --model $(GATE_MODEL) \
		$(foreach model,$(SRAM_MODELS),--model $(model))
	$(call check_simulate,$(CHECKS)/reset/rtl/files.f,reset_check,$(CHECKS)/reset/rtl/sim.log,)
	$(PYTHON) scripts/check_reset.py prepare --out $(CHECKS)/reset/synth --netlist $(CHECK_SYNTH) \
		$(foreach model,$(SRAM_MODELS),--model $(model))
	$(call check_simulate,$(CHECKS)/reset/synth/files.f,reset_check,$(CHECKS)/reset/synth/sim.log,)
	$(PYTHON) scripts/check_reset.py prepare --out $(CHECKS)/reset/final --netlist $(CHECK_NETLIST) \
		$(foreach model,$(SRAM_MODELS),--model $(model))
	$(call check_simulate,$(CHECKS)/reset/final/files.f,reset_check,$(CHECKS)/reset/final/sim.log,)
	status=0; \
	$(PYTHON) scripts/check_reset.py judge --log $(CHECKS)/reset/rtl/sim.log --name rtl || status=1; \
	$(PYTHON) scripts/check_reset.py judge --log $(CHECKS)/reset/synth/sim.log --name synthesized || status=1; \
	$(PYTHON) scripts/check_reset.py judge --log $(CHECKS)/reset/final/sim.log --name final || status=1; \
	exit $$status

# Clock insertion delay and skew at SS from the final netlist and parasitics
check-clock-tree:
	@mkdir -p $(CHECKS)/clock
	LIBS="$(SLOW_LIBS)" NETLIST=$(CHECK_NETLIST) SDC=$(FUNC_SDC) SPEF=$(CHECK_SPEF) OUT=$(CHECKS)/clock/slow.txt \
		$(CHECK_TIMER) scripts/check_clock_tree.tcl 2>&1 | grep -v "^Warning" > $(CHECKS)/clock/slow.log || true
	$(PYTHON) scripts/check_clock_tree.py --arrivals $(CHECKS)/clock/slow.txt --log $(CHECKS)/clock/slow.log \
		--out $(CHECKS)/clock/clock.json

# Threshold mix and clock gating of the final netlist
check-cells:
	$(PYTHON) scripts/check_cells.py --netlist $(CHECK_NETLIST) --out $(CHECKS)/cells

# Idle and partial-load power against full load, from the final netlist's activity in each window
check-power:
	@mkdir -p $(CHECKS)/power
	$(PYTHON) scripts/check_reset.py prepare --out $(CHECKS)/power/models --netlist $(CHECK_NETLIST)
	printf "%s\n" $(abspath $(CHECKS)/power/models/cells.v) $(SRAM_MODELS) $(abspath $(CHECK_NETLIST)) \
		$(abspath $(TB_DIR)/ezhou_ldpc_tb.sv) > $(CHECKS)/power/files.f
	for run in $(POWER_RUNS); do \
		echo "power: $$run run on the final netlist"; \
		$(call check_simulate,$(CHECKS)/power/files.f,ezhou_ldpc_tb,$(CHECKS)/power/$$run.log,+test=$$run $(BENCH_PERIOD) $(BENCH_CASES)); \
		$(PYTHON) scripts/check_power.py window --log $(CHECKS)/power/$$run.log --run $$run \
			> $(CHECKS)/power/$$run.window || exit 1; \
		read start end < $(CHECKS)/power/$$run.window; \
		echo "power: $$run activity from $$start to $$end ps"; \
		$(call check_activity,$(CHECKS)/power/files.f,ezhou_ldpc_tb,$(CHECKS)/power/$$run.activity.log,+test=$$run $(BENCH_PERIOD) $(BENCH_CASES),\
			$(CHECKS)/power/$$run.raw.saif,$$start,$$end); \
		! grep -E "BENCH FAIL|error:" $(CHECKS)/power/$$run.activity.log || exit 1; \
		$(PYTHON) scripts/check_power.py normalize --input $(CHECKS)/power/$$run.raw.saif \
			--out $(CHECKS)/power/$$run.saif || exit 1; \
	done
	$(MAKE) --no-print-directory check-power-report ACTIVITY_DIR=$(CHECKS)/power

# Power of the three activity files at SS and TT, each judged against the limits
check-power-report:
	for corner in typical slow; do \
		LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(TYPICAL_LIBS); fi)" \
		NETLIST=$(CHECK_NETLIST) SDC=$(FUNC_SDC) SPEF=$(CHECK_SPEF) SCOPE=ezhou_ldpc_tb/dut \
		ACTIVITY_DIR=$(ACTIVITY_DIR) RUNS="$(POWER_RUNS)" \
			$(CHECK_TIMER) scripts/check_power.tcl 2>&1 | grep -v "^Warning" > $(ACTIVITY_DIR)/$$corner.log || true; \
	done
	$(PYTHON) scripts/check_power.py judge --activity-dir $(ACTIVITY_DIR) --slow-report $(ACTIVITY_DIR)/slow.log \
		--typical-report $(ACTIVITY_DIR)/typical.log --out $(ACTIVITY_DIR)/power.json

# Standard-cell leakage at SS, TT and FF by threshold, with the full-load activity of the power check
report-leakage:
	@mkdir -p $(CHECKS)/leakage
	test -f $(CHECKS)/power/workload.saif || { echo "FAIL leakage: no workload activity, run check-power first"; exit 1; }
	for corner in SS TT FF; do \
		LIBS="$$(case $$corner in SS) echo $(SLOW_LIBS);; TT) echo $(TYPICAL_LIBS);; FF) echo $(FAST_LIBS);; esac)" \
		NETLIST=$(CHECK_NETLIST) SDC=$(FUNC_SDC) SPEF=$(CHECK_SPEF) SCOPE=ezhou_ldpc_tb/dut \
		SAIF=$(CHECKS)/power/workload.saif OUT=$(CHECKS)/leakage/$$corner.tsv \
			$(CHECK_TIMER) scripts/report_leakage.tcl > $(CHECKS)/leakage/$$corner.log 2>&1 \
			|| { tail -5 $(CHECKS)/leakage/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/report_leakage.py --table SS=$(CHECKS)/leakage/SS.tsv --table TT=$(CHECKS)/leakage/TT.tsv \
		--table FF=$(CHECKS)/leakage/FF.tsv --out $(CHECKS)/leakage/leakage.json

# Power of a shift of every chain in the test mode at SS and TT, from the scan bench's activity once
# the chains are full, for the release figures
report-shift-power:
	@mkdir -p $(CHECKS)/shift-power
	$(PYTHON) scripts/check_scan.py prepare --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --power-window \
		$(foreach model,$(SRAM_MODELS),--model $(model)) --out $(CHECKS)/shift-power
	read start end < $(CHECKS)/shift-power/window.txt; \
	echo "shift power: activity from $$start to $$end ps"; \
	$(call check_activity,$(CHECKS)/shift-power/files.f,scan_check,$(CHECKS)/shift-power/sim.log,,\
		$(CHECKS)/shift-power/shift.raw.saif,$$start,$$end)
	$(PYTHON) scripts/check_power.py normalize --input $(CHECKS)/shift-power/shift.raw.saif \
		--out $(CHECKS)/shift-power/shift.saif
	for corner in typical slow; do \
		LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(TYPICAL_LIBS); fi)" \
		NETLIST=$(CHECK_NETLIST) SDC=$(SHIFT_SDC) SPEF=$(CHECK_SPEF) SCOPE=scan_check/dut \
		ACTIVITY_DIR=$(CHECKS)/shift-power RUNS=shift \
			$(CHECK_TIMER) scripts/check_power.tcl 2>&1 | grep -v "^Warning" > $(CHECKS)/shift-power/$$corner.log || true; \
	done
	$(PYTHON) scripts/check_power.py shift --activity-dir $(CHECKS)/shift-power --slow-report $(CHECKS)/shift-power/slow.log \
		--typical-report $(CHECKS)/shift-power/typical.log --out $(CHECKS)/shift-power/shift_power.json

# Each check must fail on its bad input, with the failure that the input was made for
define expect_failure
	grep -E "$(2)" $(1) && echo "fault seen: $(3)" || { tail -5 $(1); echo "fault not seen: $(3)"; exit 1; }
endef

check-faults: $(SOURCE_STAMP)
	@mkdir -p $(CHECKS)/faults
	@echo "fault: scan chain 7 cut"
	$(PYTHON) scripts/check_faults.py break-chain --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
		--chain 7 --out $(CHECKS)/faults/broken_chain.v
	-$(MAKE) --no-print-directory check-scan CHECKS=$(CHECKS)/faults CHECK_NETLIST=$(CHECKS)/faults/broken_chain.v \
		> $(CHECKS)/faults/scan.log 2>&1
	$(call expect_failure,$(CHECKS)/faults/scan.log,^FAIL scan: chains \[7\],scan)
	@echo "fault: output valid flop without reset"
	rm -rf $(CHECKS)/faults/rtl && mkdir -p $(CHECKS)/faults/rtl/rtl && cp $(SOURCE_DIR)/rtl/*.sv $(CHECKS)/faults/rtl/rtl/
	patch -s -d $(CHECKS)/faults/rtl -p1 < tests/faults/output_valid_without_reset.patch
	$(PYTHON) scripts/check_reset.py prepare --rtl-root $(CHECKS)/faults/rtl --out $(CHECKS)/faults/reset \
		--model $(GATE_MODEL) $(foreach model,$(SRAM_MODELS),--model $(model))
	$(call check_simulate,$(CHECKS)/faults/reset/files.f,reset_check,$(CHECKS)/faults/reset/sim.log,)
	-$(PYTHON) scripts/check_reset.py judge --log $(CHECKS)/faults/reset/sim.log --name "valid without reset" \
		> $(CHECKS)/faults/reset.log 2>&1
	$(call expect_failure,$(CHECKS)/faults/reset.log,^FAIL reset .*m_axis_tvalid unknown,reset)
	@echo "fault: SRAM clock pin taken off the tree"
	$(PYTHON) scripts/check_faults.py sram-clock --netlist $(CHECK_NETLIST) --out $(CHECKS)/faults/sram_clock.v
	-$(MAKE) --no-print-directory check-clock-tree CHECKS=$(CHECKS)/faults CHECK_NETLIST=$(CHECKS)/faults/sram_clock.v \
		> $(CHECKS)/faults/clock.log 2>&1
	$(call expect_failure,$(CHECKS)/faults/clock.log,^FAIL clock tree: .*skew,clock tree)
	@echo "fault: every cell in SLVT"
	$(PYTHON) scripts/check_faults.py all-slvt --netlist $(CHECK_NETLIST) --out $(CHECKS)/faults/all_slvt.v
	-$(PYTHON) scripts/check_cells.py --netlist $(CHECKS)/faults/all_slvt.v > $(CHECKS)/faults/slvt.log 2>&1
	$(call expect_failure,$(CHECKS)/faults/slvt.log,^FAIL cells: SLVT,threshold mix)
	@echo "fault: clock gates replaced by buffers"
	$(PYTHON) scripts/check_faults.py ungated --netlist $(CHECK_NETLIST) --out $(CHECKS)/faults/ungated.v
	-$(PYTHON) scripts/check_cells.py --netlist $(CHECKS)/faults/ungated.v > $(CHECKS)/faults/gating.log 2>&1
	$(call expect_failure,$(CHECKS)/faults/gating.log,^FAIL cells: .*of flops gated,clock gating)
	@echo "fault: workload and idle activity swapped"
	$(PYTHON) scripts/check_faults.py swap-activity --activity-dir $(CHECKS)/power --out $(CHECKS)/faults/power
	-$(MAKE) --no-print-directory check-power-report ACTIVITY_DIR=$(CHECKS)/faults/power > $(CHECKS)/faults/power.log 2>&1
	$(call expect_failure,$(CHECKS)/faults/power.log,^FAIL power: idle,power)
	@echo "fault: scan_en held at 1 in the test mode, as release 1.1's constraints held it"
	{ cat $(SHIFT_SDC); echo "set_case_analysis 1 [get_ports scan_en]"; } > $(CHECKS)/faults/shift_held.sdc
	-$(MAKE) --no-print-directory report-scan-enable CHECKS=$(CHECKS)/faults SCAN_ENABLE_SDC=$(CHECKS)/faults/shift_held.sdc \
		> $(CHECKS)/faults/scan_enable.log 2>&1
	$(call expect_failure,$(CHECKS)/faults/scan_enable.log,^FAIL scan enable: .*no setup check from scan_en,scan enable)
ifeq ($(ECO),)
	@echo "fault: placement session that never reads the SDC again after the scan swap"
	rm -rf $(CHECKS)/faults/logs && mkdir -p $(CHECKS)/faults/logs && cp $(EXCEPTION_LOGS)/*.log $(CHECKS)/faults/logs/
	sed -i '/constraints\/ezhou_ldpc_layout\.sdc/d' $(CHECKS)/faults/logs/3_1_place_gp_skip_io.log
	-$(MAKE) --no-print-directory check-exceptions EXCEPTION_LOGS=$(CHECKS)/faults/logs > $(CHECKS)/faults/exceptions.log 2>&1
	$(call expect_failure,$(CHECKS)/faults/exceptions.log,^FAIL exceptions: 3_1,exceptions)
else
	@echo "fault: ECO session that drops an exception list after its last read of the SDC"
	rm -rf $(CHECKS)/faults/logs && mkdir -p $(CHECKS)/faults/logs
	cp $(ECO_SESSION_LOGS) $(CHECKS)/faults/logs/
	echo "[WARNING STA-3294] set_false_path removed from the exceptions: its objects are gone" \
		>> $(CHECKS)/faults/logs/$(notdir $(lastword $(ECO_SESSION_LOGS)))
	-$(MAKE) --no-print-directory check-exceptions \
		EXCEPTION_SESSIONS="$(EXCEPTION_LOGS)/*.log $(addprefix $(CHECKS)/faults/logs/,$(notdir $(ECO_SESSION_LOGS))) $(FINAL_DIR)/*.log" \
		> $(CHECKS)/faults/exceptions.log 2>&1
	$(call expect_failure,$(CHECKS)/faults/exceptions.log,^FAIL exceptions: $(basename $(notdir $(lastword $(ECO_SESSION_LOGS)))),exceptions)
endif

# scan_en in the test mode at SS and FF, on sign-off's parasitics: every scan-enable pin of the
# flops and clock gates timed from the port and met, and the tree within its limits
SCAN_ENABLE_SPEF_DIR ?= $(BUILD)/signoff/parasitics
report-scan-enable:
	@mkdir -p $(CHECKS)/scan-enable/SS $(CHECKS)/scan-enable/FF
	for corner in SS FF; do \
		LIBS="$$(if [ $$corner = SS ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" \
			NETLIST=$(CHECK_NETLIST) SDC=$(SCAN_ENABLE_SDC) SPEF=$(SCAN_ENABLE_SPEF_DIR)/$$corner.spef \
			OUT=$(CHECKS)/scan-enable/$$corner $(CHECK_TIMER) scripts/report_scan_enable.tcl \
			> $(CHECKS)/scan-enable/$$corner.log 2>&1 || { tail -5 $(CHECKS)/scan-enable/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/report_scan_enable.py --slow $(CHECKS)/scan-enable/SS --fast $(CHECKS)/scan-enable/FF \
		--out $(CHECKS)/scan-enable/scan_enable.json
SCAN_ENABLE_SDC ?= $(SHIFT_SDC)

# SRAM clock lead at SS, hold and setup slack at the SRAM inputs, and hold buffers in front of them
SRAM_SPEF_DIR ?= $(BUILD)/signoff/parasitics
report-sram:
	@mkdir -p $(CHECKS)/sram
	LIBS="$(SLOW_LIBS)" NETLIST=$(CHECK_NETLIST) SDC=$(FUNC_SDC) SPEF=$(SRAM_SPEF_DIR)/SS.spef CORNER=SS \
		OUT=$(CHECKS)/sram/slow.txt $(CHECK_TIMER) scripts/report_sram_clock.tcl > $(CHECKS)/sram/slow.log 2>&1 \
		|| { tail -5 $(CHECKS)/sram/slow.log; exit 1; }
	LIBS="$(FAST_LIBS)" NETLIST=$(CHECK_NETLIST) SDC=$(FUNC_SDC) SPEF=$(SRAM_SPEF_DIR)/FF.spef CORNER=FF \
		OUT=$(CHECKS)/sram/fast.txt $(CHECK_TIMER) scripts/report_sram_clock.tcl > $(CHECKS)/sram/fast.log 2>&1 \
		|| { tail -5 $(CHECKS)/sram/fast.log; exit 1; }
	$(PYTHON) scripts/report_sram_clock.py --def $(FINAL_DIR)/ezhou_ldpc.def --slow $(CHECKS)/sram/slow.txt \
		--fast $(CHECKS)/sram/fast.txt --out $(CHECKS)/sram/sram.json

# Hold buffers of the final layout by class: scan shift paths, SRAM inputs, other functional paths
report-hold:
	@mkdir -p $(CHECKS)/hold
	$(PYTHON) scripts/report_hold_buffers.py --def $(FINAL_DIR)/ezhou_ldpc.def --level $(LEVEL) --out $(CHECKS)/hold/hold.json
	$(PYTHON) scripts/report_scan_wire.py --def $(FINAL_DIR)/ezhou_ldpc.def --chains $(CHECK_CHAINS) --out $(CHECKS)/hold/scan_wire.json

# The speed-grade checks on bad inputs: a design description whose clock drifted from the
# grade's period, and a LEF with one pin moved against release 1.0's
check-grade-faults:
	@mkdir -p $(CHECKS)/grade-faults
	@echo "fault: grade design description with the core clock at 0.85 ns"
	sed 's/"period_ns": 0.8,/"period_ns": 0.85,/' design_1250.json > $(CHECKS)/grade-faults/design.json
	-$(PYTHON) scripts/write_grade_design.py --period-ps 800 --out $(CHECKS)/grade-faults/design.json --check \
		> $(CHECKS)/grade-faults/design.log 2>&1
	$(call expect_failure,$(CHECKS)/grade-faults/design.log,^FAIL grade design,grade design)
	@echo "fault: grade LEF with pin clk moved by 0.1 um"
	perl -0pe 's/(PIN clk\b.*?RECT\s+)([-0-9.]+)/$$1 . ($$2 + 0.1)/se' $(BASE_VIEWS_DIR)/ezhou_ldpc.lef \
		> $(CHECKS)/grade-faults/moved_pin.lef
	-$(PYTHON) scripts/compare_lef.py --lef $(CHECKS)/grade-faults/moved_pin.lef --base $(BASE_VIEWS_DIR)/ezhou_ldpc.lef \
		> $(CHECKS)/grade-faults/lef.log 2>&1
	$(call expect_failure,$(CHECKS)/grade-faults/lef.log,^FAIL lef: .*clk,grade LEF)

# The ECO's own checks on bad inputs: a patch that does not apply, a design description without
# one of the ECO's bench runs, a register list that leaves out a changed register, and a sign-off
# configuration whose frozen exceptions leave out a removed gate
check-eco-faults: $(SOURCE_STAMP)
	@test -n "$(ECO)" || { echo "check-eco-faults: give ECO"; exit 1; }
	@mkdir -p $(CHECKS)/eco-faults
	@echo "fault: RTL patch whose context no longer matches"
	rm -rf $(CHECKS)/eco-faults/patches && mkdir -p $(CHECKS)/eco-faults/patches
	sed '0,/^ /s/^ \(.*\)$$/ \1 changed/' $(ECO_PATCH_DIR)/rtl.patch > $(CHECKS)/eco-faults/patches/rtl.patch
	-$(MAKE) --no-print-directory eco-source ECO_PATCHES=$(CHECKS)/eco-faults/patches/rtl.patch \
		SOURCE_DIR=$(CHECKS)/eco-faults/source > $(CHECKS)/eco-faults/source.log 2>&1
	$(call expect_failure,$(CHECKS)/eco-faults/source.log,FAILED|failed|malformed|rejects left,patch)
	@echo "fault: design description without the ECO's last bench run"
	$(PYTHON) -c "import json,sys; d=json.load(open('design_$(LEVEL:ezhou_ldpc_%=%).json')); d['bench']['plusargs'].pop(); \
		json.dump(d, open('$(CHECKS)/eco-faults/design.json', 'w'), indent=2)"
	-$(PYTHON) scripts/write_eco_design.py --base $(BASE_DESIGN) --eco $(ECO) --out $(CHECKS)/eco-faults/design.json --check \
		> $(CHECKS)/eco-faults/design.log 2>&1
	$(call expect_failure,$(CHECKS)/eco-faults/design.log,^FAIL eco design,eco design)
	@echo "fault: register list without fifo_data[32]"
	grep -v 'fifo_data\[32\]' $(ECO_PATCH_DIR)/registers.txt > $(CHECKS)/eco-faults/registers.txt
	-$(PYTHON) eco/netlist_patch.py --base $(START_DIR)/synth/ezhou_ldpc.v --new $(NETLIST) \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach lib,$(filter-out %fakeram_256x64.lib %fakeram_256x128.lib,$(SLOW_LIBS)),--lib $(lib)) \
		--prefix $(ECO)_ --expect $(CHECKS)/eco-faults/registers.txt --out $(CHECKS)/eco-faults/patch.tcl \
		--summary $(CHECKS)/eco-faults/summary.json > $(CHECKS)/eco-faults/registers.log 2>&1
	$(call expect_failure,$(CHECKS)/eco-faults/registers.log,^FAIL netlist patch: 1 registers outside the plan,register list)
	@echo "fault: frozen exceptions without the first removed gate"
	awk '/Gates of the old next-state logic/ { print; getline; next } { print }' $(SIGNOFF_CONFIG) \
		> $(CHECKS)/eco-faults/config.toml
	-$(PYTHON) eco/frozen_except.py --cells $(APPLY_DIR)/cells.txt --summary $(PATCH_DIR)/summary.json \
		--config $(CHECKS)/eco-faults/config.toml --check > $(CHECKS)/eco-faults/frozen.log 2>&1
	$(call expect_failure,$(CHECKS)/eco-faults/frozen.log,^FAIL frozen exceptions,frozen exceptions)

# The leakage stage's own check on bad inputs: a final DEF with one cell moved, and one with a cell
# changed to another function of the same threshold
.PHONY: check-leakage-faults
check-leakage-faults:
	@test -n "$(filter leakage clock,$(ECO_KIND))" || { echo "check-leakage-faults: give a leakage or clock ECO"; exit 1; }
	@mkdir -p $(CHECKS)/leakage-faults
	@echo "fault: final DEF with one cell moved by one site"
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r'(\+ PLACED \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
		open(sys.argv[2], 'w').write(text)" $(FINAL_DIR)/ezhou_ldpc.def $(CHECKS)/leakage-faults/moved.def
	-$(PYTHON) eco/unchanged.py --start $(START_DIR)/final/ezhou_ldpc.def --final $(CHECKS)/leakage-faults/moved.def \
		--swaps $(LEAKAGE_DIR)/swaps.tsv > $(CHECKS)/leakage-faults/moved.log 2>&1
	$(call expect_failure,$(CHECKS)/leakage-faults/moved.log,^FAIL unchanged: .*differences,moved cell)
	@echo "fault: final DEF with a NAND2 made a NOR2 of its threshold"
	sed '0,/NAND2x1_ASAP7_75t_R /s//NOR2x1_ASAP7_75t_R /' $(FINAL_DIR)/ezhou_ldpc.def > $(CHECKS)/leakage-faults/function.def
	-$(PYTHON) eco/unchanged.py --start $(START_DIR)/final/ezhou_ldpc.def --final $(CHECKS)/leakage-faults/function.def \
		--swaps $(LEAKAGE_DIR)/swaps.tsv > $(CHECKS)/leakage-faults/function.log 2>&1
	$(call expect_failure,$(CHECKS)/leakage-faults/function.log,not a threshold twin,changed function)
	@echo "fault: GDS compared with release 1.2's, which lacks ECO 1's cells"
	-$(or $(PYTHON_EXE),$(PYTHON)) eco/compare_gds.py --start $(BASE_BUILD)/final/ezhou_ldpc.gds --final $(FINAL_DIR)/ezhou_ldpc.gds \
		> $(CHECKS)/leakage-faults/gds.log 2>&1
	$(call expect_failure,$(CHECKS)/leakage-faults/gds.log,^FAIL compare gds,other GDS)

# The clock stage's list check on bad inputs: a branch buffer in the swap list, and a leaf taken
# to RVT
.PHONY: check-clock-faults
check-clock-faults: check-leakage-faults
	@test "$(ECO_KIND)" = clock || { echo "check-clock-faults: give a clock ECO"; exit 1; }
	@echo "fault: swap list with a branch buffer"
	awk -F'\t' 'NR == 1 || !done && $$5 == "branch" { twin = $$6; sub(/_SL$$/, "_L", twin); print $$1 "\t" $$6 "\t" twin; if (NR > 1) done = 1 }' \
		$(CLOCK_DIR)/survey/tree_start_SS.tsv > $(CHECKS)/leakage-faults/branch.tsv
	-$(PYTHON) eco/clock_swaps.py --tree $(CLOCK_DIR)/survey/tree_start_SS.tsv --swaps $(CHECKS)/leakage-faults/branch.tsv \
		> $(CHECKS)/leakage-faults/branch.log 2>&1
	$(call expect_failure,$(CHECKS)/leakage-faults/branch.log,^FAIL clock swaps,branch buffer swapped)
	@echo "fault: swap list with a leaf taken to RVT"
	awk -F'\t' 'NR == 1 { print; next } NR == 2 { sub(/_L$$/, "_R", $$3) } { print $$1 "\t" $$2 "\t" $$3 }' \
		$(CLOCK_DIR)/swaps.tsv > $(CHECKS)/leakage-faults/rvt.tsv
	-$(PYTHON) eco/clock_swaps.py --tree $(CLOCK_DIR)/survey/tree_start_SS.tsv --swaps $(CHECKS)/leakage-faults/rvt.tsv \
		> $(CHECKS)/leakage-faults/rvt.log 2>&1
	$(call expect_failure,$(CHECKS)/leakage-faults/rvt.log,^FAIL clock swaps,leaf to RVT)

# Spare cell groups of the final layout against the ECO's group list
# A metal fix judges the spares that it left, against its start level's list
SPARES_SPEC ?= eco/$(if $(filter metal,$(ECO_KIND)),$(ECO_START),$(ECO))/spares.txt
SPARES_USED := $(if $(filter metal,$(ECO_KIND)),--used $(BUILD)/metal/edits.json)
SPARES_LEFS := $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
.PHONY: check-spares check-spares-faults
check-spares:
	@mkdir -p $(CHECKS)/spares
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DIR)/ezhou_ldpc.def $(SPARES_LEFS) --spec $(SPARES_SPEC) \
		--region-flops 8 $(SPARES_USED) --json $(CHECKS)/spares/spares.json 2>&1 | tee $(CHECKS)/spares/spares.log
	grep -q "^PASS spares" $(CHECKS)/spares/spares.log

# The spare check on bad inputs made from the final DEF: a member renamed to a kind outside the
# list, a spare input taken off its tie net, a spare output put on a function net, a share above
# the layout's and a reach of 1 um. The driven output is that of a gate, not a flop, because every
# gate of the library drives pin Y.
SPARES_FAULTS := $(CHECKS)/spares-faults
check-spares-faults:
	@mkdir -p $(SPARES_FAULTS)
	@echo "fault: spare cell renamed to a kind outside the list"
	spare=$$(awk '$$1 == "-" && $$2 ~ /^spare_g[0-9]+_[a-z0-9]+_[0-9]+$$/ && $$2 !~ /_tie_/ { print $$2; exit }' \
		$(FINAL_DIR)/ezhou_ldpc.def); \
	test -n "$$spare" || { echo "FAIL spares faults: no spare cell in $(FINAL_DIR)/ezhou_ldpc.def"; exit 1; }; \
	sed "s/\b$$spare\b/$${spare%_*_*}_unlisted_1/g" $(FINAL_DIR)/ezhou_ldpc.def > $(SPARES_FAULTS)/renamed.def
	-$(PYTHON) scripts/check_spares.py --def $(SPARES_FAULTS)/renamed.def $(SPARES_LEFS) --spec $(SPARES_SPEC) $(SPARES_USED) \
		> $(SPARES_FAULTS)/renamed.log 2>&1
	$(call expect_failure,$(SPARES_FAULTS)/renamed.log,^FAIL spares: .*incomplete groups g[0-9]+,unknown kind)
	@echo "fault: spare input taken off its tie net"
	$(PYTHON) -c "import json, sys; print('\n'.join(['_tie_'] + (json.load(open(sys.argv[1]))['spares'] if sys.argv[1] else [])))" \
		"$(if $(SPARES_USED),$(BUILD)/metal/edits.json)" > $(SPARES_FAULTS)/skip.txt
	pin=$$(grep -oE '\( spare_g[0-9]+_[a-z0-9]+_[0-9]+ [A-Z0-9]+ \)' $(FINAL_DIR)/ezhou_ldpc.def | grep -v -F -f $(SPARES_FAULTS)/skip.txt | head -1); \
	test -n "$$pin" || { echo "FAIL spares faults: no tied spare input in $(FINAL_DIR)/ezhou_ldpc.def"; exit 1; }; \
	sed "s/ $$pin//" $(FINAL_DIR)/ezhou_ldpc.def > $(SPARES_FAULTS)/untied.def
	-$(PYTHON) scripts/check_spares.py --def $(SPARES_FAULTS)/untied.def $(SPARES_LEFS) --spec $(SPARES_SPEC) $(SPARES_USED) \
		> $(SPARES_FAULTS)/untied.log 2>&1
	$(call expect_failure,$(SPARES_FAULTS)/untied.log,^FAIL spares: .*spare inputs not tied,untied input)
	@echo "fault: spare output on the first function net"
	awk '$$1 == "-" && $$2 ~ /^spare_g[0-9]+_[a-z0-9]+_[0-9]+$$/ && $$2 !~ /_tie_/ && $$3 !~ /^DFF/ && !spare { spare = $$2 } \
		/^NETS / { nets = 1 } \
		nets && $$1 == "-" && $$2 !~ /^spare_/ && !done { sub(/- [^ ]+/, "& ( " spare " Y )"); done = 1 } \
		{ print }' $(FINAL_DIR)/ezhou_ldpc.def > $(SPARES_FAULTS)/driven.def
	-$(PYTHON) scripts/check_spares.py --def $(SPARES_FAULTS)/driven.def $(SPARES_LEFS) --spec $(SPARES_SPEC) $(SPARES_USED) \
		> $(SPARES_FAULTS)/driven.log 2>&1
	$(call expect_failure,$(SPARES_FAULTS)/driven.log,^FAIL spares: .*spare outputs on nets,driven output)
	@echo "fault: share of 50%"
	-$(PYTHON) scripts/check_spares.py --def $(FINAL_DIR)/ezhou_ldpc.def $(SPARES_LEFS) --spec $(SPARES_SPEC) $(SPARES_USED) --share 50 \
		> $(SPARES_FAULTS)/share.log 2>&1
	$(call expect_failure,$(SPARES_FAULTS)/share.log,^FAIL spares: share [0-9.]+% below 50%,share)
	@echo "fault: 40 spare flops asked in every region"
	-$(PYTHON) scripts/check_spares.py --def $(FINAL_DIR)/ezhou_ldpc.def $(SPARES_LEFS) --spec $(SPARES_SPEC) $(SPARES_USED) --region-flops 40 \
		> $(SPARES_FAULTS)/region.log 2>&1
	$(call expect_failure,$(SPARES_FAULTS)/region.log,^FAIL spares: .*spare flops within 45 um,region)
	@echo "fault: reach of 1 um"
	-$(PYTHON) scripts/check_spares.py --def $(FINAL_DIR)/ezhou_ldpc.def $(SPARES_LEFS) --spec $(SPARES_SPEC) $(SPARES_USED) --reach 1 \
		> $(SPARES_FAULTS)/reach.log 2>&1
	$(call expect_failure,$(SPARES_FAULTS)/reach.log,^FAIL spares: .*function cells beyond 1 um,reach)
	$(if $(SPARES_USED),@echo "fault: a spare in use that the layout lacks")
	$(if $(SPARES_USED),echo '{"spares": ["spare_g0_mux_9"]}' > $(SPARES_FAULTS)/used.json)
	$(if $(SPARES_USED),-$(PYTHON) scripts/check_spares.py --def $(FINAL_DIR)/ezhou_ldpc.def $(SPARES_LEFS) --spec $(SPARES_SPEC) \
		--used $(SPARES_FAULTS)/used.json > $(SPARES_FAULTS)/used.log 2>&1)
	$(if $(SPARES_USED),$(call expect_failure,$(SPARES_FAULTS)/used.log,^FAIL spares: 1 spares in use are not in the layout,used spare))

# The spare stage's comparison and the release hashes on bad inputs: a start cell moved in the
# final DEF, a start net's wires changed beyond the allowance, and a final DEF of a released level
# changed by one byte
.PHONY: check-spare-stage-faults
check-spare-stage-faults: check-spares-faults
	@test "$(ECO_KIND)" = spare || { echo "check-spare-stage-faults: give a spare ECO"; exit 1; }
	@echo "fault: start cell moved"
	awk '!done && $$1 == "-" && $$3 ~ /^SDFH/ && $$(NF-4) ~ /^[0-9]+$$/ { $$(NF-4) += 54; done = 1 } { print }' \
		$(FINAL_DIR)/ezhou_ldpc.def > $(SPARES_FAULTS)/moved.def
	-$(PYTHON) eco/spare_compare.py --start $(START_DIR)/final/ezhou_ldpc.def --final $(SPARES_FAULTS)/moved.def \
		--split $(SPARE_DIR)/touched.txt --moved-nets $(SPARE_MOVED_NETS) --out $(SPARES_FAULTS)/moved.json \
		> $(SPARES_FAULTS)/moved.log 2>&1
	$(call expect_failure,$(SPARES_FAULTS)/moved.log,^FAIL spare compare,start cell moved)
	@echo "fault: no other net's wires may move"
	-$(PYTHON) eco/spare_compare.py --start $(START_DIR)/final/ezhou_ldpc.def --final $(FINAL_DIR)/ezhou_ldpc.def \
		--split $(SPARE_DIR)/touched.txt --moved-nets 0 --out $(SPARES_FAULTS)/wires.json > $(SPARES_FAULTS)/wires.log 2>&1
	$(call expect_failure,$(SPARES_FAULTS)/wires.log,^FAIL spare compare,wires moved)
	@echo "fault: released DEF changed"
	mkdir -p $(SPARES_FAULTS)/build/ezhou_ldpc_eco3/final
	sed '0,/^DESIGN /s/^DESIGN .*/& /' build/ezhou_ldpc_eco3/final/ezhou_ldpc.def > $(SPARES_FAULTS)/build/ezhou_ldpc_eco3/final/ezhou_ldpc.def
	cp build/ezhou_ldpc_eco3/final/ezhou_ldpc.gds $(SPARES_FAULTS)/build/ezhou_ldpc_eco3/final/
	grep "^ezhou_ldpc_eco3 " $(RELEASE_HASHES) > $(SPARES_FAULTS)/hashes.txt
	-$(PYTHON) eco/release_hashes.py --list $(SPARES_FAULTS)/hashes.txt --build $(SPARES_FAULTS)/build > $(SPARES_FAULTS)/hashes.log 2>&1
	$(call expect_failure,$(SPARES_FAULTS)/hashes.log,^FAIL release hashes,released DEF changed)
	@echo "fault: spare flop driving a net"
	awk '!done && /^ DFFHQN/ { flop = 1 } flop && !done && /\.D\(/ { sub(/\)\);$$/, "), .QN(" "spare_fault_net" "));"); done = 1 } { print }' \
		$(CHECK_NETLIST) > $(SPARES_FAULTS)/spare_flop_used.v
	grep -q "spare_fault_net" $(SPARES_FAULTS)/spare_flop_used.v || { echo "FAIL spares faults: no spare flop in $(CHECK_NETLIST)"; exit 1; }
	-$(PYTHON) scripts/check_scan.py prepare --netlist $(SPARES_FAULTS)/spare_flop_used.v --chains $(CHECK_CHAINS) \
		$(foreach model,$(SRAM_MODELS),--model $(model)) --out $(SPARES_FAULTS)/scan > $(SPARES_FAULTS)/spare_flop_used.log 2>&1
	$(call expect_failure,$(SPARES_FAULTS)/spare_flop_used.log,non-scan flops drive a net outside every chain,spare flop used)

# The bench's run of a metal fix on the RTL before the fix's patch, which it must fail, and on the
# patched RTL, which it must pass
METAL_FAULTS := $(CHECKS)/metal-faults
.PHONY: check-metal-faults
check-metal-faults: $(SOURCE_STAMP)
	@test "$(ECO_KIND)" = metal || { echo "check-metal-faults: give a metal ECO"; exit 1; }
	rm -rf $(METAL_FAULTS) && mkdir -p $(METAL_FAULTS)
	cp -r $(SOURCE_DIR)/rtl $(METAL_FAULTS)/rtl
	patch -R -s -p1 -d $(METAL_FAULTS) < eco/$(ECO)/rtl.patch
	for copy in patched unpatched; do \
		root=$$(test $$copy = patched && echo $(abspath $(SOURCE_DIR)) || echo $(abspath $(METAL_FAULTS))); \
		printf "%s\n" $(GATE_MODEL) $(SRAM_MODELS) $(addprefix $$root/,$(BASE_RTL_FILES)) \
			$(abspath $(TB_DIR)/ezhou_ldpc_tb.sv) > $(METAL_FAULTS)/$$copy.f; \
		echo "metal faults: $(METAL_FAULT_RUN) on the $$copy RTL"; \
		$(call check_simulate,$(METAL_FAULTS)/$$copy.f,ezhou_ldpc_tb,$(METAL_FAULTS)/$$copy.log,$(METAL_FAULT_RUN) $(BENCH_PERIOD) $(BENCH_CASES)); \
	done
	grep -q "^BENCH PASS" $(METAL_FAULTS)/patched.log || { tail -5 $(METAL_FAULTS)/patched.log; echo "FAIL metal faults: the run fails on the patched RTL"; exit 1; }
	$(call expect_failure,$(METAL_FAULTS)/unpatched.log,^BENCH FAIL,RTL before the fix)
	grep -m3 "^ERROR" $(METAL_FAULTS)/unpatched.log
