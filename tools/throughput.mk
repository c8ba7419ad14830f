# STREAM THROUGHPUT
# A long stream of flagged blocks across an 8K frame, every result checked against the model,
# run at the grade's and the mission's clock periods. Each run is judged by its last line and
# its figure line.

THROUGHPUT_DIR     := build/throughput
THROUGHPUT_TOP     := occ_throughput_tb
THROUGHPUT_BENCH   := tests/cases/throughput/occ_throughput_tb.sv
THROUGHPUT_PERIODS := 0.8 0.89285
THROUGHPUT_SEED    ?= 1
THROUGHPUT_THREADS ?= 2
THROUGHPUT_ARGS    ?=
THROUGHPUT_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
	print(" ".join(d["files"] + [f for f in d["bench"]["files"] if f.endswith("_pkg.sv")]))') \
	$(THROUGHPUT_BENCH)
THROUGHPUT_RUN      = poppy sim -f $(THROUGHPUT_DIR)/files.f --top $(THROUGHPUT_TOP) --timescale 1ns/1ps \
	--seed $(THROUGHPUT_SEED) --cache $(THROUGHPUT_DIR)/poppy --threads $(THROUGHPUT_THREADS) \
	--build-threads $(THROUGHPUT_THREADS)

.PHONY: throughput throughput-bad

$(THROUGHPUT_DIR)/files.f: $(BENCH_MODELS) $(THROUGHPUT_SOURCES) design.json
	mkdir -p $(THROUGHPUT_DIR)
	printf '%s\n' $(BENCH_MODELS) $(THROUGHPUT_SOURCES) > $@

# One run: period and log are set, extra holds more plusargs.
define throughput_run
start=$$(date +%s.%N); \
status=0; \
$(THROUGHPUT_RUN) +period_ns=$$period +seed=$(THROUGHPUT_SEED) $$extra < /dev/null > $$log 2>&1 || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(tail -n 1 $$log); \
figure=$$(sed -n 's/^FIGURE stream_cycles_per_block //p' $$log)
endef

throughput: $(THROUGHPUT_DIR)/files.f
	@failed=0; \
	for period in $(THROUGHPUT_PERIODS); do \
	  log=$(THROUGHPUT_DIR)/run_$$period.log; \
	  extra="$(THROUGHPUT_ARGS)"; \
	  $(throughput_run); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -n "$$figure" ]; then \
	    printf 'pass  %6.1f s  %s ns  %s cycles a block\n' $$seconds $$period "$$figure"; \
	  else \
	    printf 'FAIL  %6.1f s  %s ns  figure %s  (%s)\n' $$seconds $$period "$${figure:-none}" $$log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Each bad input must fail on its own fault and on nothing else: a limit of 79 cycles must fail
# the figure with every result right, and a model of 14 entries must fail results with the
# figure within the limit.
define throughput_bad
log=$(THROUGHPUT_DIR)/bad_$(1).log; \
period=0.8; \
extra="$(2)"; \
$(throughput_run); \
errors=$$(grep -c '^ERROR' $$log); \
cause=$$(grep -c '^ERROR.*$(3)' $$log); \
if [ $$status -ne 0 ] && [ "$$last" = "BENCH FAIL" ] && [ $$cause -gt 0 ] && [ $$cause -eq $$errors ]; then \
  printf 'bad input %s: failed as it should in %0.1f s, %s\n' $(1) $$seconds "$$(grep -m 1 '^ERROR.*$(3)' $$log)"; \
else \
  printf 'bad input %s: did not fail on "%s" alone (%s)\n' $(1) '$(3)' $$log; failed=1; \
fi
endef

throughput-bad: $(THROUGHPUT_DIR)/files.f
	@failed=0; \
	$(call throughput_bad,limit_79,+limit=79,over the limit of 79.0); \
	$(call throughput_bad,model_14_entries,+model_entries=14,expected); \
	test $$failed -eq 0
