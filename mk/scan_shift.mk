# scan shift simulation of the netlist on Icarus, through every chain at once

SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.txt
SCAN_DIR := build/scan_shift
SCAN_JOBS ?= 4

.PHONY: scan-shift
scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --report $(SCAN_REPORT) --work $(SCAN_DIR)/run --jobs $(SCAN_JOBS)

# the simulation must fail on a copy of the netlist whose chain 5 skips a stage
.PHONY: scan-shift-test
scan-shift-test:
	@mkdir -p $(SCAN_DIR)/fault
	python3 tests/cases/scan_shift_skip_stage.py $(SCAN_NETLIST) $(SCAN_DIR)/fault/skip_stage.v
	@if python3 scripts/scan_shift.py $(SCAN_DIR)/fault/skip_stage.v --report $(SCAN_REPORT) --work $(SCAN_DIR)/fault \
	    --jobs $(SCAN_JOBS) >$(SCAN_DIR)/fault.log 2>&1; then \
	  echo "scan shift: passed a netlist whose chain 5 skips a stage"; exit 1; fi
	@grep '^chain 5: .*FAIL' $(SCAN_DIR)/fault.log
	@echo "scan shift: fails on the netlist whose chain 5 skips a stage, as it must"
