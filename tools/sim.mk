# TESTBENCH
# The bench runs are the plusargs entries of design.json, each judged by its last line
# apart from the simulator's own closing report.

BENCH_DIR     := build/bench
BENCH_TOP     := cheddar_occ_tb
BENCH_PERIOD  := 0.89285
BENCH_SEED    ?= 1
BENCH_JOBS    ?= 4
BENCH_MODELS  := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v tb/models/AND2x2_ASAP7_75t_L.v
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_BINARY  := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# One run at the clock period $(1): args holds its plusargs, run the simulator command and log
# the log file. $(2) follows the plusargs in the verdict line.
define bench_judge
status=0; \
start=$$(date +%s.%N); \
$$run $$args +period_ns=$(1) < /dev/null > $$log 2>&1 || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v -E '^- (Verilator|S i m|.*: Verilog )' $$log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
  printf 'pass  %6.1f s  %s\n' $$seconds "$$args$(2)"; \
else \
  printf 'FAIL  %6.1f s  %s  (%s)\n' $$seconds "$$args$(2)" $$log; failed=1; \
fi
endef

.PHONY: bench bench-verilator bench-internal bench-lint bench-rows bench-rows-bad

$(BENCH_DIR)/runs.txt: design.json
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

bench-lint:
	verilator --lint-only --timing --timescale 1ns/1ps -Wno-INITIALDLY -Wno-ZERODLY --top-module $(BENCH_TOP) $(BENCH_MODELS) $(BENCH_SOURCES)

$(BENCH_BINARY): $(BENCH_MODELS) $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator_build.log

bench-verilator: $(BENCH_BINARY) $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'a-zA-Z0-9\n' '_' | sed 's/^_*//'); \
	  log=$(BENCH_DIR)/verilator_$$name.log; \
	  run="$(BENCH_BINARY)"; \
	  $(call bench_judge,$(BENCH_PERIOD)); \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0

# Two block rows of an 8K frame at the vector rate of each grade, the traffic for power that
# the plusargs of design.json have no room for. Each period is judged like the bench runs and
# prints the run's figures.
BENCH_ROWS_PERIODS := 0.89285 0.8

bench-rows: $(BENCH_BINARY)
	@failed=0; \
	for period in $(BENCH_ROWS_PERIODS); do \
	  args="+test=rows"; \
	  log=$(BENCH_DIR)/verilator_rows_$$period.log; \
	  run="$(BENCH_BINARY)"; \
	  $(call bench_judge,$$period, at $$period ns); \
	  sed -n 's/^FIGURE /      /p' $$log; \
	done; \
	test $$failed -eq 0

# The run must fail on a model of 14 entries, on results alone, and on an offer every 60
# cycles, faster than the design takes vectors, on the offer check alone.
define bench_rows_bad
log=$(BENCH_DIR)/verilator_rows_bad_$(1).log; \
$(BENCH_BINARY) +test=rows $(2) +period_ns=0.8 < /dev/null > $$log 2>&1; \
errors=$$(grep -c '^ERROR' $$log); \
cause=$$(grep -c '^ERROR.*$(3)' $$log); \
if [ "$$(grep -v -E '^- (Verilator|S i m|.*: Verilog )' $$log | tail -n 1)" = "BENCH FAIL" ] \
    && [ $$cause -gt 0 ] && [ $$cause -eq $$errors ]; then \
  printf 'bad input %s: failed as it should, %s\n' $(1) "$$(grep -m 1 '^ERROR' $$log)"; \
else \
  printf 'bad input %s: did not fail on "%s" alone (%s)\n' $(1) '$(3)' $$log; failed=1; \
fi
endef

bench-rows-bad: $(BENCH_BINARY)
	@failed=0; \
	$(call bench_rows_bad,model_14_entries,+model_entries=14,expected); \
	$(call bench_rows_bad,offer_60,+offer_step=60,after its offer was due); \
	test $$failed -eq 0

# The internal checks bind into the RTL's units, which the sign-off bench may not reach, so they
# run in a build of their own.
BENCH_INTERNAL := tb/occ_internal_checks.sv
BENCH_INTERNAL_BINARY := $(BENCH_DIR)/internal/V$(BENCH_TOP)

$(BENCH_INTERNAL_BINARY): $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_INTERNAL) design.json
	mkdir -p $(BENCH_DIR)/internal
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/internal $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_INTERNAL) \
	  > $(BENCH_DIR)/internal_build.log

bench-internal: $(BENCH_INTERNAL_BINARY) $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'a-zA-Z0-9\n' '_' | sed 's/^_*//'); \
	  log=$(BENCH_DIR)/internal_$$name.log; \
	  run="$(BENCH_INTERNAL_BINARY)"; \
	  $(call bench_judge,$(BENCH_PERIOD)); \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0

bench: $(BENCH_DIR)/runs.txt
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/files.f
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'a-zA-Z0-9\n' '_' | sed 's/^_*//'); \
	  log=$(BENCH_DIR)/poppy_$$name.log; \
	  run="poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) --cache $(BENCH_DIR)/poppy --build-threads $(BENCH_JOBS)"; \
	  $(call bench_judge,$(BENCH_PERIOD)); \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0

include tools/throughput.mk
include tools/cfg_unit.mk
