# the register port against reset assertion inside a clk cycle (Icarus), and the workload's
# throughput over traffic seeds and neighbour timings (the bench's workload run)

# Release 1.0's RTL has no handshake reset copy; it needs
# RESET_ASYNC_DEFINES=-DHANDSHAKE_RESET=dut.u_reg_port.handshake_reset_n
RESET_ASYNC_DEFINES ?=
RESET_ASYNC_BENCH = $(dir $(DESIGN_JSON))tb/scilla_rqd_reset_async_tb.sv

.PHONY: reset-async
reset-async:
	@mkdir -p $(SIM_DIR)/reset_async
	@if ! iverilog -g2012 -gsupported-assertions $(RESET_ASYNC_DEFINES) -o $(SIM_DIR)/reset_async/bench.vvp \
	    -s scilla_rqd_reset_async_tb $(SIM_MODELS) $(SIM_RTL) $(RESET_ASYNC_BENCH) \
	    > $(SIM_DIR)/reset_async/build.log 2>&1; then \
	  grep -v 'sorry: constant selects' $(SIM_DIR)/reset_async/build.log | head -n 20; \
	  echo "RESET ASYNC FAIL: the bench did not compile"; exit 1; fi
	@vvp -n $(SIM_DIR)/reset_async/bench.vvp > $(SIM_DIR)/reset_async/run.log 2>&1 || true
	@cat $(SIM_DIR)/reset_async/run.log
	@grep -q '^RESET ASYNC PASS' $(SIM_DIR)/reset_async/run.log

# Each timing is the credit delay and the read delay, min:max:min:max in cycles, the first being
# the neighbours' own ranges. A run that does not end in BENCH PASS counts as failed.
THROUGHPUT_SEEDS ?= $(shell seq 1 48)
THROUGHPUT_TIMINGS ?= 1:4:5:40 1:1:5:5 4:4:40:40 1:1:40:40 4:4:5:5
THROUGHPUT_START ?= 200
THROUGHPUT_CYCLES ?= 17800
THROUGHPUT_JOBS ?= 4
THROUGHPUT_MIN_PCT ?= 100

define THROUGHPUT_SUMMARY
import glob
import re
import sys

rows = {}
for path in glob.glob(sys.argv[1] + "/*.log"):
    timing, seed = path.split("/")[-1][:-4].split(".")
    rows.setdefault(timing, []).append((int(seed), open(path).read()))

print("credit delay, read delay, seed: quads accepted / cycles, percent, cycles without a quad, longest run")
summary = []
all_results = {}
failed = 0
for timing in sorted(rows):
    credit_low, credit_high, read_low, read_high = timing.split("-")
    label = f"{credit_low}-{credit_high}, {read_low}-{read_high}"
    results = []
    for seed, text in sorted(rows[timing]):
        quads = re.search(r"workload: (\d+) quads accepted in (\d+) cycles", text)
        idle = re.search(r"workload: (\d+) cycles without a quad, at most (\d+) in a row", text)
        lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
        if not (quads and idle and lines and lines[-1] == "BENCH PASS"):
            failed += 1
            reason = next((line for line in lines if "BENCH FAIL" in line), "no result")
            print(f"{label}, {seed}: FAIL {reason}")
            continue
        percent = 100.0 * int(quads[1]) / int(quads[2])
        results.append((percent, seed))
        print(f"{label}, {seed}: {quads[1]} / {quads[2]}, {percent:.3f}%, {idle[1]}, {idle[2]}")
    all_results[timing] = results
    if results:
        worst = min(results)
        full = sum(1 for percent, seed in results if percent == 100.0)
        summary.append(f"credits {credit_low}-{credit_high}, reads {read_low}-{read_high}: "
                       f"{full} of {len(results)} seeds at 100%, worst {worst[0]:.3f}% (seed {worst[1]})")
print()
print("\n".join(summary))
below = [(percent, seed) for timing in rows for percent, seed in all_results.get(timing, []) if percent < float(sys.argv[2])]
if below:
    print(f"{len(below)} runs below {sys.argv[2]}% of quads")
sys.exit(1 if failed or below else 0)
endef
export THROUGHPUT_SUMMARY

.PHONY: throughput
throughput: bench
	@rm -rf $(SIM_DIR)/throughput
	@mkdir -p $(SIM_DIR)/throughput
	@for timing in $(THROUGHPUT_TIMINGS); do for seed in $(THROUGHPUT_SEEDS); do echo "$$timing $$seed"; done; done | \
	  xargs -P $(THROUGHPUT_JOBS) -L 1 sh -c 'set -- $$(echo "$$0" | tr : " ") $$1; \
	    $(SIM_DIR)/obj/bench +test=workload +seed=$$5 +accept_pct_min=0 +workload_start=$(THROUGHPUT_START) \
	      +workload_cycles=$(THROUGHPUT_CYCLES) +credit_delay_min=$$1 +credit_delay_max=$$2 +read_delay_min=$$3 \
	      +read_delay_max=$$4 +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/throughput/$$1-$$2-$$3-$$4.$$5.log 2>&1 || true'
	@python3 -c "$$THROUGHPUT_SUMMARY" $(SIM_DIR)/throughput $(THROUGHPUT_MIN_PCT) | tee $(SIM_DIR)/throughput.txt
