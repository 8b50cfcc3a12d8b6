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

# the command runs beside the own steps, which read only the final database and use up to four threads;
# every step runs, and the target fails at the end if any did
SIGNOFF_RUN_LOG ?= build/signoff_run.log
OWN_STEPS := handoff prove-checker fourstate scan-shift clock-report targets fourstate-test scan-shift-test \
	clock-report-test targets-test prove-checker-test handoff-budgets-test handoff-pins-test handoff-scan-test

.PHONY: signoff-run
signoff-run: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.odb $(REPORTS)/final.png
	@mkdir -p build
	@: >$(SIGNOFF_LOG)
	@command="signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)"; \
	echo "== $$command (output in $(SIGNOFF_RUN_LOG))"; \
	start=$$(date +%s); \
	$$command >$(SIGNOFF_RUN_LOG) 2>&1 & command_pid=$$!; \
	failed=""; \
	for name in $(OWN_STEPS); do \
	  step="$(MAKE) --no-print-directory $$name"; \
	  echo "== $$step"; \
	  step_start=$$(date +%s); \
	  if $$step; then verdict=ok; else verdict=FAIL; failed="$$failed|$$step"; fi; \
	  printf '%-5s %s (%d s)\n' $$verdict "$$step" $$(( $$(date +%s) - step_start )) >>$(SIGNOFF_LOG); \
	done; \
	if wait $$command_pid; then verdict=ok; else verdict=FAIL; failed="$$failed|$$command"; fi; \
	printf '%-5s %s (%d s)\n' $$verdict "$$command" $$(( $$(date +%s) - start )) >>$(SIGNOFF_LOG); \
	echo; tail -n 40 $(SIGNOFF_RUN_LOG); \
	echo; cat $(SIGNOFF_LOG); \
	test -z "$$failed"
