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
