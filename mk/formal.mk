# property proofs with SBY; a proof that fails, errs or runs out of time fails the target

FORMAL_DIR ?= build/formal
FORMAL_JOBS ?= 2
FORMAL_SECONDS ?= 1500
FORMAL_ROOT ?= .
FORMAL_SOURCES := rtl/rqd_mapper.sv rtl/rqd_parser.sv rtl/rqd_checker.sv formal/checker_marker.sv formal/checker_marker.sby

# a retry marker never takes a position in its group other than the oldest
.PHONY: prove-checker
prove-checker:
	@mkdir -p $(FORMAL_DIR)
	cd $(FORMAL_ROOT)/formal && timeout $(FORMAL_SECONDS) sby -f -j $(FORMAL_JOBS) --prefix $(abspath $(FORMAL_DIR))/checker_marker checker_marker.sby

# the proof must fail on a copy of the checker that reads markers without the lane rotation
.PHONY: prove-checker-test
prove-checker-test:
	@rm -rf $(FORMAL_DIR)/fault
	@mkdir -p $(FORMAL_DIR)/fault
	tar cf - -C $(FORMAL_ROOT) $(FORMAL_SOURCES) | tar xf - -C $(FORMAL_DIR)/fault
	patch -s -p1 -d $(FORMAL_DIR)/fault < tests/cases/prove_checker_marker_rotation.patch
	@if (cd $(FORMAL_DIR)/fault/formal && timeout $(FORMAL_SECONDS) sby -f -j $(FORMAL_JOBS) \
	    --prefix ../checker_marker checker_marker.sby prove) >$(FORMAL_DIR)/fault.log 2>&1; then \
	  echo "checker proof: passed a checker that reads markers without the lane rotation"; exit 1; fi
	@grep -q '^FAIL' $(FORMAL_DIR)/fault/checker_marker_prove/status
	@grep -m 1 'Assert failed' $(FORMAL_DIR)/fault.log
	@echo "checker proof: fails on the checker that reads markers without the lane rotation, as it must"
