# testbench build and regression on Verilator, with the sources and runs of design.json

SIM_DIR ?= build/sim
SIM_ROOT = $(patsubst %/,%,$(dir $(DESIGN_JSON)))
SIM_JSON = python3 -c 'import json, os; print(" ".join(os.path.join("$(SIM_ROOT)", f) for f in json.load(open("$(DESIGN_JSON)"))$(1)))'
SIM_RTL = $(shell $(call SIM_JSON,["files"]))
SIM_BENCH = $(shell $(call SIM_JSON,["bench"]["files"]))
SIM_MODELS := sim/fakeregfile_64x64.sv sim/fakeregfile_128x64.sv sim/asap7_cells.sv
SIM_INCLUDES = $(wildcard $(SIM_ROOT)/tb/*.svh)
SIM_PERIOD_NS := 1
SIM_JOBS ?= 4

$(SIM_DIR)/obj/bench: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_INCLUDES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -O3 --x-assign fast --x-initial fast \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -I$(SIM_ROOT) -I. \
	  --top-module scilla_rqd_tb --Mdir $(SIM_DIR)/obj -o bench -j $(SIM_JOBS) \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1; }

$(SIM_DIR)/runs.txt: $(DESIGN_JSON)
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$<"))["bench"]["plusargs"]))' > $@

.PHONY: bench
bench: $(SIM_DIR)/obj/bench

# every run side by side from the project root, then one line per run and the totals
.PHONY: bench-runs
bench-runs: bench $(SIM_DIR)/runs.txt
	@rm -f $(SIM_DIR)/run.*
	@while read -r args; do \
	  name=$$(echo "$${args}" | sed 's/^+//; s/ +/,/g'); \
	  ( start=$$(date +%s%N); \
	    $(SIM_DIR)/obj/bench $${args} +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/run.$${name}.log 2>&1 || true; \
	    echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(SIM_DIR)/run.$${name}.time ) & \
	done < $(SIM_DIR)/runs.txt; \
	wait
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$${args}" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/run.$${name}.log; \
	  seconds=$$(awk '{ printf "%.1f", $$1 / 1000 }' $(SIM_DIR)/run.$${name}.time); \
	  last=$$(sed -n '/^- .*Verilog \$$finish/q; /^- S i m u l a t i o n/q; p' $${log} | grep -v '^FIGURE ' | grep . | tail -n 1); \
	  if [ "$${last}" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $${log}; then \
	    passed=$$((passed + 1)); echo "PASS $${name} $${seconds} s $$(grep '^FIGURE' $${log} | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $${name} $${seconds} s: $$(grep -m 1 'BENCH FAIL\|%Error' $${log} || echo "$${last}")"; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "$${passed} passed, $${failed} failed"; \
	[ $${failed} -eq 0 ]
