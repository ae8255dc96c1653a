# Unit tests in the simulator

UNIT_BUILD ?= build/unit
.PHONY: unit unit-cnu unit-ring unit-core

unit: unit-cnu unit-ring unit-core

# Check-node unit against the model, per seed, from a random start and in Verilator
unit-cnu:
	BUILD=$(abspath $(UNIT_BUILD))/cnu SEEDS="11 12 13" ROWS=100 sh tools/unit_cnu.sh

# Ring node, FIFO, mirror and core registers at two ring rates
unit-ring:
	mkdir -p $(UNIT_BUILD)/ring
	for period in 10000 40000; do \
		poppy sim -f tests/unit/ring/files.f --top tb_ring --seed 1 --threads 4 --build-threads 4 \
			--cache $(UNIT_BUILD)/ring/cache +ring_period=$$period > $(UNIT_BUILD)/ring/sim_$$period.log 2>&1 \
			|| { tail -20 $(UNIT_BUILD)/ring/sim_$$period.log; exit 1; }; \
		tail -2 $(UNIT_BUILD)/ring/sim_$$period.log; \
	done

# Decoder core on the model cases, with the real check-node units
unit-core:
	mkdir -p $(UNIT_BUILD)/core
	for name in workload queued deepqueue stallgaps malformed; do \
		poppy sim -F tests/unit/core/core.f rtl/ezhou_gf16_pkg.sv $(filter rtl/ezhou_cnu%,$(sort $(wildcard rtl/*.sv))) \
			tests/unit/core/tb_core_cases.sv --top tb_core_cases --seed 7 --threads 4 +seed=7 +valid=80 +ready=50 \
			+case=tests/cases/$$name > $(UNIT_BUILD)/core/$$name.log 2>&1 || { tail -20 $(UNIT_BUILD)/core/$$name.log; exit 1; }; \
		tail -1 $(UNIT_BUILD)/core/$$name.log; \
	done
