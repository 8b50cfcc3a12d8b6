# sign-off of the routed block: the command's checks, then the project's own scripts, then each own
# script on a bad input, which it must reject

SIGNOFF_CONFIG ?= signoff/scilla_rqd.toml
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF_FLAGS ?=
SIGNOFF_LOG ?= build/signoff_all.txt

.PHONY: fourstate-test
fourstate-test:
	@if FOURSTATE_DIR=$(FOURSTATE_DIR)_fault scripts/fourstate_reset.sh $(FOURSTATE_PATCHES) \
	    tests/cases/fourstate_fault_expected_reset.patch >$(FOURSTATE_DIR)_fault.log 2>&1; then \
	  echo "four-state simulation: passed a design whose reset leaves a control output unknown"; exit 1; fi
	@grep '^FOURSTATE FAIL' $(FOURSTATE_DIR)_fault.log
	@echo "four-state simulation: fails on the patched design, as it must"

# the command runs first and alone; then the own steps, which read only the final database and use up to
# four threads each, run in chains side by side. A chain's steps share folders and run in turn; chains share
# none. Every step runs, and the target fails at the end if any did
SIGNOFF_RUN_LOG ?= build/signoff_run.log
OWN_CHAINS := handoff,handoff-budgets-test,handoff-pins-test,handoff-scan-test \
	clock-report,clock-report-test,scan-shift,scan-shift-test,targets,targets-test \
	prove-checker,prove-checker-test,fourstate,fourstate-test

.PHONY: signoff-run
signoff-run: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.odb $(REPORTS)/final.png
	@mkdir -p build
	@: >$(SIGNOFF_LOG)
	@command="signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)"; \
	echo "== $$command (output in $(SIGNOFF_RUN_LOG))"; \
	start=$$(date +%s); \
	if $$command >$(SIGNOFF_RUN_LOG) 2>&1; then verdict=ok; else verdict=FAIL; fi; \
	printf '%-5s %s (%d s)\n' $$verdict "$$command" $$(( $$(date +%s) - start )) >>$(SIGNOFF_LOG); \
	echo; tail -n 40 $(SIGNOFF_RUN_LOG)
	@$(MAKE) --no-print-directory own-steps
	@echo; cat $(SIGNOFF_LOG)
	@! grep -q '^FAIL' $(SIGNOFF_LOG)

# each chain's output goes to its own log beside the sign-off log, and each step's verdict and time to that log
.PHONY: own-steps
own-steps:
	@chain_number=0; \
	for chain in $(OWN_CHAINS); do \
	  chain_number=$$(( chain_number + 1 )); \
	  chain_log=$(basename $(SIGNOFF_LOG))_chain$$chain_number.log; \
	  echo "== chain $$chain_number: $${chain//,/ } (output in $$chain_log)"; \
	  ( for name in $${chain//,/ }; do \
	      step="$(MAKE) --no-print-directory $$name"; \
	      echo "== $$step"; \
	      step_start=$$(date +%s); \
	      if $$step; then verdict=ok; else verdict=FAIL; fi; \
	      printf '%-5s %s (%d s)\n' $$verdict "$$step" $$(( $$(date +%s) - step_start )) >>$(SIGNOFF_LOG); \
	    done >$$chain_log 2>&1 ) & \
	done; \
	wait
