# Simulator calls of the project checks

CHECK_SIMULATOR := poppy sim --threads $(THREADS)

# Run a bench, keeping the log whatever the exit, since each check judges its own log.
# Arguments: file list, top, log, plusargs
define check_simulate
	$(CHECK_SIMULATOR) -f $(1) --top $(2) $(4) > $(3) 2>&1 || echo "simulator exit $$?" >> $(3)
endef

# Run a bench and write the activity of the design from a start to an end time in ps.
# The simulator stops at the end time, so its exit there is expected.
# Arguments: file list, top, log, plusargs, activity file, start, end
define check_activity
	$(CHECK_SIMULATOR) -f $(1) --top $(2) $(4) --activity $(5) --activity-scope $(2).dut \
		--activity-from $(6) -timeout $(7) > $(3) 2>&1 || echo "simulator exit $$?" >> $(3)
endef

# Timing and power reports of the checks run in the router, which reads the same Tcl as OpenROAD
# and took 8 s for a power report that OpenSTA took over 3 minutes for.
CHECK_TIMER := $(PNR_EXE) -no_splash -threads $(THREADS) -exit

# Exceptions through the layout sessions. The router warns STA-3294 when it drops an exception
# list whose objects are gone, and prints "read FILE" once it has read a file. A session passes
# when it warns of no other exception and reads the project's SDC after its last drop.
EXCEPTION_WARNINGS := STA-3294
EXCEPTION_LOGS ?= $(BUILD)/logs/asap7/ezhou_ldpc/base
EXCEPTION_SESSIONS ?= $(if $(ECO),$(EXCEPTION_LOGS)/*.log $(ECO_SESSION_LOGS) $(FINAL_DIR)/*.log,\
	$(EXCEPTION_LOGS)/*.log $(CTS_DIR)/*.log $(ECO_DIR)/eco.log $(FINAL_DIR)/*.log)
.PHONY: check-exceptions
check-exceptions:
	@status=0; sessions=0; \
	for log in $(EXCEPTION_SESSIONS); do \
		[ -f $$log ] || { echo "FAIL exceptions: no log $$log"; status=1; continue; }; \
		sessions=$$((sessions + 1)); \
		drops=$$(grep -c "$(EXCEPTION_WARNINGS)" $$log); \
		last=$$(grep -n "$(EXCEPTION_WARNINGS)" $$log | tail -1 | cut -d: -f1); \
		reread=$$(awk -v after=$${last:-0} 'NR > after && /^read .*constraints\/ezhou_ldpc_(layout|func)\.sdc/ { print NR; exit }' $$log); \
		if grep -E "WARNING STA-[0-9]+\] (set_(false_path|multicycle_path|max_delay|min_delay)|.*exception)" $$log \
			| grep -v "$(EXCEPTION_WARNINGS)" | grep -q .; then \
			echo "FAIL exceptions: $$(basename $$log) warns of an exception"; status=1; \
		elif [ $$drops -gt 0 ] && [ -z "$$reread" ]; then \
			echo "FAIL exceptions: $$(basename $$log) drops $$drops exception lists and never reads the SDC again"; status=1; \
		elif [ $$drops -gt 0 ]; then \
			echo "exceptions: $$(basename $$log) drops $$drops exception lists and reads the SDC again at line $$reread"; \
		fi; \
	done; \
	[ $$sessions -gt 0 ] || { echo "FAIL exceptions: no session log"; status=1; }; \
	[ $$status -eq 0 ] && echo "PASS exceptions: $$sessions session logs, every dropped list read again"; exit $$status
