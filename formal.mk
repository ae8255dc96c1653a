# Formal proofs of mutants that no test can show

# Mutant 19 of the sign-off draw. MUTANT19_STUCK=0 proves a mutant that changes the output
# instead, which has to fail.
MUTANT19_DIR ?= $(or $(BUILD),build/ezhou_ldpc)/formal/mutant19
MUTANT19_STUCK ?= 1

.PHONY: formal-mutant19
formal-mutant19:
	sh tests/formal/mutant19/run.sh $(MUTANT19_DIR) $(MUTANT19_STUCK)
