# ECO 1 on release 1.0: the frozen sources with the patches in eco/eco1 applied to a copy in build/eco1/src,
# then the bench, the flow and the sign-off of that copy, each in build/eco1

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_COPIED := rtl tb model formal design.json
ECO1_RTL_PATCH := eco/eco1/rtl.patch
ECO1_PATCHES := $(ECO1_RTL_PATCH) $(filter-out $(ECO1_RTL_PATCH),$(sort $(wildcard eco/eco1/*.patch)))
ECO1_CONFIG := signoff/scilla_rqd_eco1.toml

# the same targets as for release 1.0, with every folder, source and configuration of the ECO
ECO1_VARS := FLOW_DIR=$(ECO1_DIR)/flow DESIGN_JSON=$(ECO1_SRC)/design.json SIM_DIR=$(ECO1_DIR)/sim \
	SIGNOFF_CONFIG=$(ECO1_CONFIG) SIGNOFF_LOG=$(ECO1_DIR)/signoff_all.txt SIGNOFF_RUN_LOG=$(ECO1_DIR)/signoff_run.log \
	HANDOFF_DIR=$(ECO1_DIR)/handoff FORMAL_DIR=$(ECO1_DIR)/formal FORMAL_ROOT=$(ECO1_SRC) \
	FOURSTATE_PATCHES=$(ECO1_RTL_PATCH) FOURSTATE_DIR=$(ECO1_DIR)/fourstate TARGETS_DIR=$(ECO1_DIR)/targets \
	SCAN_DIR=$(ECO1_DIR)/scan_shift DOC_IMAGE=doc/images/eco1_final.png FINISH_FROM=5_7_eco3
ECO1_MAKE := $(MAKE) --no-print-directory $(ECO1_VARS)

# patched copy, redone when a copied file or a patch changes; several makes may ask at once
$(ECO1_DIR)/stamps/src.sha: $(shell find $(ECO1_COPIED) -type f | sort) $(ECO1_PATCHES) FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); sha256sum $(filter-out FORCE,$^) >$$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO1_SRC)/design.json: $(ECO1_DIR)/stamps/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO1_SRC) <$$patch; done

# sign-off reads the design's files from the project root
$(ECO1_DIR)/design.json: $(ECO1_SRC)/design.json
	python3 -c 'import json, sys; \
	  root = sys.argv[2]; d = json.load(open(sys.argv[1])); \
	  d["files"] = [root + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	  d["inc"] = [root] + d["inc"]; d["bench"]["inc"] = [root] + d["bench"]["inc"]; \
	  d["model"] = root + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(ECO1_SRC) $@

.PHONY: eco1-src
eco1-src: $(ECO1_DIR)/design.json

# the project's test command: the bench of the design as it stands, release 1.0 with ECO 1
.PHONY: test test-1.0
test: eco1-src
	$(ECO1_MAKE) bench-runs
test-1.0:
	$(MAKE) --no-print-directory bench-runs

# any target of the flow or its checks on the ECO, as eco1-place, eco1-route or eco1-check-floorplan,
# or one file of its build: make eco1-file FILE=build/eco1/flow/4_place.odb
.PHONY: eco1-file
eco1-file: eco1-src
	$(ECO1_MAKE) $(FILE)

eco1-%: eco1-src
	$(ECO1_MAKE) $*

# the ECO's bench on release 1.0's RTL: each run that holds new cases must fail there
ECO1_FAULT_RUNS := test=errors test=backpressure test=latency test=models

$(ECO1_SRC)/design_1.0.json: $(ECO1_SRC)/design.json
	python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [os.path.abspath(f) for f in d["files"]]; json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

.PHONY: eco1-test-1.0
eco1-test-1.0: eco1-src $(ECO1_SRC)/design_1.0.json
	@$(MAKE) --no-print-directory bench-runs DESIGN_JSON=$(ECO1_SRC)/design_1.0.json SIM_DIR=$(ECO1_DIR)/sim_1.0 \
	  >$(ECO1_DIR)/test_1.0.log 2>&1 || true
	@cat $(ECO1_DIR)/test_1.0.log
	@grep -q '^[0-9]* passed, [0-9]* failed$$' $(ECO1_DIR)/test_1.0.log || { echo "ECO bench: did not run on release 1.0"; exit 1; }
	@for run in $(ECO1_FAULT_RUNS); do \
	  grep -q "^FAIL $$run " $(ECO1_DIR)/test_1.0.log || { echo "ECO bench: $$run passes on release 1.0"; exit 1; }; \
	done
	@echo "ECO bench: the runs with the new cases fail on release 1.0, as they must"

# the reset bench must fail on release 1.0's register port
.PHONY: eco1-reset-async-test
eco1-reset-async-test: eco1-src
	@if $(MAKE) --no-print-directory reset-async DESIGN_JSON=design.json SIM_DIR=$(ECO1_DIR)/sim_1.0 \
	    RESET_ASYNC_BENCH=$(ECO1_SRC)/tb/scilla_rqd_reset_async_tb.sv \
	    RESET_ASYNC_DEFINES=-DHANDSHAKE_RESET=dut.u_reg_port.handshake_reset_n >$(ECO1_DIR)/reset_async_1.0.log 2>&1; then \
	  echo "reset bench: passed release 1.0's register port"; exit 1; fi
	@grep -m 1 '^RESET ASYNC FAIL' $(ECO1_DIR)/reset_async_1.0.log
	@echo "reset bench: fails on release 1.0's register port, as it must"

# the workload's throughput must fall short on release 1.0
.PHONY: eco1-throughput-test
eco1-throughput-test: eco1-src $(ECO1_SRC)/design_1.0.json
	@if $(MAKE) --no-print-directory throughput DESIGN_JSON=$(ECO1_SRC)/design_1.0.json SIM_DIR=$(ECO1_DIR)/sim_1.0 \
	    >$(ECO1_DIR)/throughput_1.0.log 2>&1; then \
	  echo "throughput: release 1.0 reached a quad every cycle on every seed"; exit 1; fi
	@tail -n 7 $(ECO1_DIR)/throughput_1.0.log
	@echo "throughput: release 1.0 falls short, as it must"

# the ECO's sign-off compares its outline and pins with release 1.0's floorplan, and adds the reset
# bench, the throughput over seeds and timings, and each of them on release 1.0 to the own steps
ECO1_OWN_CHAINS = $(OWN_CHAINS) reset-async,throughput eco1-reset-async-test,eco1-test-1.0,eco1-throughput-test

.PHONY: signoff signoff-1.0
signoff: eco1-src
	$(MAKE) --no-print-directory build/flow/2_floorplan.odb
	$(ECO1_MAKE) signoff-run OWN_CHAINS='$(ECO1_OWN_CHAINS)'
signoff-1.0:
	$(MAKE) --no-print-directory signoff-run
