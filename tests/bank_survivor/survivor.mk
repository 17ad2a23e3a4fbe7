# cse_bank survivor of the seed 13 mutant draw on the 1.3 copy

ifndef METAL_SRC
$(error tests/bank_survivor/survivor.mk must be read after eco/release-1.3/release.mk, which sets METAL_SRC)
endif

BANK_SURVIVOR_DIR = $(BUILD)/bank_survivor
BANK_SURVIVOR_TESTS = tests/bank_survivor

# The survivor is sign-off's mutant 90 of that draw, in bank 7. The caught
# mutant must fail every check that the survivor passes, and setting
# BANK_SURVIVOR_MUTANT to it must make the whole target fail.
BANK_SURVIVOR_MUTANT ?= address_load_always
BANK_SURVIVOR_CAUGHT = address_bit4_zero
BANK_SURVIVOR_SEEDS = 1 2
BANK_SURVIVOR_CLOCKS = gated free

# The proof and the file lists find the 1.3 copy and the mutants through these.
BANK_SURVIVOR_PATHS = BANK_SURVIVOR_SOURCE=$(abspath $(METAL_SRC)) BANK_SURVIVOR_MUTANTS=$(abspath $(BANK_SURVIVOR_DIR)/mutants)

BANK_SURVIVOR_PROOFS = $(addprefix bank-survivor-proof-,mutant caught whole)
BANK_SURVIVOR_LOCKSTEP = $(foreach seed,$(BANK_SURVIVOR_SEEDS),$(foreach clock,$(BANK_SURVIVOR_CLOCKS),bank-survivor-lockstep-$(seed)-$(clock)))

.PHONY: bank-survivor bank-survivor-mutants $(BANK_SURVIVOR_PROOFS) $(BANK_SURVIVOR_LOCKSTEP) bank-survivor-lockstep-caught

bank-survivor: $(BANK_SURVIVOR_PROOFS) $(BANK_SURVIVOR_LOCKSTEP) bank-survivor-lockstep-caught
	@echo "bank-survivor: PASS"

# mutants from the 1.3 copy
bank-survivor-mutants: $(METAL_SRC)/.applied
	@rm -rf $(BANK_SURVIVOR_DIR)/mutants
	tclsh $(BANK_SURVIVOR_TESTS)/mutate.tcl $(BANK_SURVIVOR_MUTANT) $(METAL_SRC)/rtl/cse_bank.sv $(BANK_SURVIVOR_DIR)/mutants/cse_bank_mutant.sv
	tclsh $(BANK_SURVIVOR_TESTS)/mutate.tcl $(BANK_SURVIVOR_CAUGHT) $(METAL_SRC)/rtl/cse_bank.sv $(BANK_SURVIVOR_DIR)/mutants/cse_bank_caught.sv

# $(call bank_survivor_sby,TASK) proves one task of the miter in its own folder
bank_survivor_sby = mkdir -p $(BANK_SURVIVOR_DIR)/proof; \
	$(BANK_SURVIVOR_PATHS) sby -f -j 2 -d $(BANK_SURVIVOR_DIR)/proof/$(1) $(BANK_SURVIVOR_TESTS)/bank_survivor.sby $(1) \
	> $(BANK_SURVIVOR_DIR)/proof/$(1).log 2>&1

# survivor against the bank, which must hold
bank-survivor-proof-mutant: bank-survivor-mutants
	@$(call bank_survivor_sby,mutant); status=$$?; log=$(BANK_SURVIVOR_DIR)/proof/mutant.log; \
	if [ $$status -eq 0 ] && grep -q 'successful proof by k-induction' $$log; then \
		echo "bank-survivor proof mutant: PASS (k-induction at depth 4)"; \
	else \
		echo "bank-survivor proof mutant: FAIL (exit $$status, $$log)"; grep -E 'summary|ERROR' $$log | tail -n 6; exit 1; \
	fi

# A should-fail proof passes only with a counterexample from the start state,
# since a failed induction step alone proves nothing. The caught mutant must
# reach a port or a macro pin.
bank-survivor-proof-caught: bank-survivor-mutants
	@$(call bank_survivor_sby,caught); status=$$?; log=$(BANK_SURVIVOR_DIR)/proof/caught.log; \
	first=$$(grep -Eo 'failed assertion bank_miter\.(port|macro)_[a-z_]* at [^ ]* step [0-9]*' $$log | head -n 1); \
	if [ $$status -eq 2 ] && grep -q 'counterexample trace \[basecase\]' $$log && [ -n "$$first" ]; then \
		echo "bank-survivor proof caught: PASS (fails as it must, $$first)"; \
	else \
		echo "bank-survivor proof caught: FAIL (exit $$status, no counterexample that reaches a port or macro pin, $$log)"; \
		grep -E 'summary|ERROR' $$log | tail -n 6; exit 1; \
	fi

# Compared in every cycle, stage1_address must differ, and nothing else may.
bank-survivor-proof-whole: bank-survivor-mutants
	@$(call bank_survivor_sby,whole); status=$$?; log=$(BANK_SURVIVOR_DIR)/proof/whole.log; \
	first=$$(grep -o 'failed assertion bank_miter\.whole_address at [^ ]* step [0-9]*' $$log | head -n 1); \
	others=$$(grep 'failed assertion' $$log | grep -vc 'bank_miter\.whole_address'); \
	if [ $$status -eq 2 ] && grep -q 'counterexample trace \[basecase\]' $$log && [ -n "$$first" ] && [ $$others -eq 0 ]; then \
		echo "bank-survivor proof whole: PASS (fails as it must, $$first)"; \
	else \
		echo "bank-survivor proof whole: FAIL (exit $$status, no counterexample at whole_address alone, $$log)"; \
		grep -E 'summary|ERROR' $$log | tail -n 6; exit 1; \
	fi

# $(call bank_survivor_plusargs,SEED-CLOCK)
bank_survivor_plusargs = +seed=$(firstword $(subst -, ,$(1))) $(if $(filter free,$(subst -, ,$(1))),+free_clock)

# Side by side, the survivor must differ from the bank in its read address,
# so that the run meets it, but never while a read is asserted and never at
# an output.
$(BANK_SURVIVOR_LOCKSTEP): bank-survivor-lockstep-%: bank-survivor-mutants
	$(if $(four_state_run),,$(error the four-state simulator is not set, see tools/sim.mk))
	@mkdir -p $(BANK_SURVIVOR_DIR)/lockstep
	@log=$(BANK_SURVIVOR_DIR)/lockstep/$*.log; \
	$(BANK_SURVIVOR_PATHS) $(call four_state_run,bank_lockstep_tb,$(BANK_SURVIVOR_TESTS)/lockstep_mutant.f,$(call bank_survivor_plusargs,$*)) \
		> $$log 2>&1; status=$$?; \
	counts=$$(grep '^bank_lockstep_tb: read address' $$log); \
	if [ $$status -eq 0 ] && grep -qx 'LOCKSTEP SAME' $$log \
			&& echo "$$counts" | grep -Eq 'differs in [1-9][0-9]* cycles, 0 of them with a read; outputs differ in 0$$'; then \
		echo "bank-survivor lockstep $*: PASS ($${counts#bank_lockstep_tb: })"; \
	else \
		echo "bank-survivor lockstep $*: FAIL (exit $$status, $$log)"; tail -n 4 $$log; exit 1; \
	fi

bank-survivor-lockstep-caught: bank-survivor-mutants
	$(if $(four_state_run),,$(error the four-state simulator is not set, see tools/sim.mk))
	@mkdir -p $(BANK_SURVIVOR_DIR)/lockstep
	@log=$(BANK_SURVIVOR_DIR)/lockstep/caught.log; \
	$(BANK_SURVIVOR_PATHS) $(call four_state_run,bank_lockstep_tb,$(BANK_SURVIVOR_TESTS)/lockstep_caught.f,+seed=1) \
		> $$log 2>&1; status=$$?; \
	counts=$$(grep '^bank_lockstep_tb: read address' $$log); \
	if [ $$status -ne 0 ] && grep -q 'LOCKSTEP DIFFERS' $$log && echo "$$counts" | grep -Eq 'outputs differ in [1-9][0-9]*$$'; then \
		echo "bank-survivor lockstep caught: PASS (fails as it must, $${counts#bank_lockstep_tb: })"; \
	else \
		echo "bank-survivor lockstep caught: FAIL (exit $$status, no output difference reported, $$log)"; tail -n 4 $$log; exit 1; \
	fi
