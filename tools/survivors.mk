# SURVIVORS IN LOCKSTEP
# Each survivor of the top's mutant check is put back into a copy of the RTL
# by tests/survivors/mutate.py and run in poppy beside the unmutated top,
# four-state, one session a mutant and seed. A session passes when poppy
# exits 0 and the log ends with LOCKSTEP SAME, and tests/survivors/report.py
# gives the verdict over all of them. poppy takes about two threads even with
# --threads 1, so two sessions run at a time.
SURVIVORS_DIR           = $(CHECKS_DIR)/survivors
SURVIVORS_MUTANTS      ?= 0 6 8 16 31
SURVIVORS_SEEDS        ?= $(shell seq 1 40)
SURVIVORS_LENGTH_US    ?= 500
SURVIVORS_SHORT_RESETS ?= 0
SURVIVORS_JOBS          = 2
SURVIVORS_SIM           = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps

.PHONY: check-survivors

# SURVIVORS_SHORT_RESETS=1 makes every reset pulse 3 to 62 ns long, under
# the interface's minimum, so the check can be seen to fail on mutant 0.
check-survivors:
	@rm -rf $(SURVIVORS_DIR)
	@mkdir -p $(SURVIVORS_DIR)
	@{ python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
	   && for model in $(CHECK_MODELS); do echo $$model; done && echo tb/skua_ref_pkg.sv; } > $(SURVIVORS_DIR)/files.f
	@for mutant in $(SURVIVORS_MUTANTS); do \
	  python3 tests/survivors/mutate.py $$mutant $(SURVIVORS_DIR)/mutant$$mutant.sv || exit 1; \
	done
	@for mutant in $(SURVIVORS_MUTANTS); do for seed in $(SURVIVORS_SEEDS); do echo $$mutant $$seed; done; done \
	| xargs -P $(SURVIVORS_JOBS) -n 2 sh -c 'base=$(SURVIVORS_DIR)/mutant$${1}_seed$$2; \
	    timeout $(CHECK_TIMEOUT) $(SURVIVORS_SIM) -f $(SURVIVORS_DIR)/files.f $(SURVIVORS_DIR)/mutant$$1.sv \
	      tests/survivors/survivors_tb.sv +define+FUNCTIONAL --top survivors_tb --seed $$2 +seed=$$2 \
	      +length_us=$(SURVIVORS_LENGTH_US) +short_resets=$(SURVIVORS_SHORT_RESETS) \
	      < /dev/null > $$base.log 2>&1; echo $$? > $$base.status' run
	@python3 tests/survivors/report.py $(SURVIVORS_DIR) --mutants '$(SURVIVORS_MUTANTS)' \
	  --seeds '$(SURVIVORS_SEEDS)' --report $(SURVIVORS_DIR)/report.txt > $(SURVIVORS_DIR)/check.log 2>&1; \
	  status=$$?; failed=0; $(call verdict,$(SURVIVORS_DIR)/check.log,$$status,survivors); exit $$failed
