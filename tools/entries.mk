# REGISTER FILE ENTRY COUNTS
# The bench in Verilator, plain and with the internal checks, and the stream throughput test in
# Poppy at each entry count that the register file accepts. The bench may not override a
# parameter, so each count builds from a copy of the top with its own default and reads the
# model package at the same count. The design's own build stays at 16.

ENTRIES_COUNTS  := 12 16 18
ENTRIES_DIR     := build/entries
ENTRIES_JOBS    ?= 1
ENTRIES_THREADS ?= 1
ENTRIES_TARGETS := $(addprefix entries-,$(ENTRIES_COUNTS))

# The C++ of each build compiles without optimisation: at the default it took about 300 s of
# every build, against 60 s, and the runs then take seconds either way.
ENTRIES_OPT := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: entries entries-bad $(ENTRIES_TARGETS)

# TOP AT A COUNT
$(ENTRIES_DIR)/%/cheddar_occ.sv: rtl/cheddar_occ.sv
	mkdir -p $(@D)
	sed -E 's/^(  parameter int CAND_ENTRIES = )16,$$/\1$*,/' $< > $@
	grep -q -E '^  parameter int CAND_ENTRIES = $*,$$' $@ || { echo "entries: $< has no default of 16 to change"; exit 1; }

.SECONDARY: $(foreach count,$(ENTRIES_COUNTS),$(ENTRIES_DIR)/$(count)/cheddar_occ.sv)

entries_sources = $(patsubst rtl/cheddar_occ.sv,$(ENTRIES_DIR)/$(1)/cheddar_occ.sv,$(2))

# BENCH BUILD
$(ENTRIES_DIR)/%/verilator/V$(BENCH_TOP): $(ENTRIES_DIR)/%/cheddar_occ.sv $(BENCH_MODELS) $(BENCH_SOURCES) design.json
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(ENTRIES_JOBS) \
	  $(ENTRIES_OPT) -DOCC_CAND_ENTRIES=$* --top-module $(BENCH_TOP) -Mdir $(ENTRIES_DIR)/$*/verilator $(BENCH_MODELS) \
	  $(call entries_sources,$*,$(BENCH_SOURCES)) > $(ENTRIES_DIR)/$*/verilator_build.log

# INTERNAL CHECKS BUILD
# The same bench with the checks bound into the units, as bench-internal builds it at 16.
$(ENTRIES_DIR)/%/internal/V$(BENCH_TOP): $(ENTRIES_DIR)/%/cheddar_occ.sv $(BENCH_MODELS) $(BENCH_SOURCES) \
		$(BENCH_INTERNAL) design.json
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(ENTRIES_JOBS) \
	  $(ENTRIES_OPT) -DOCC_CAND_ENTRIES=$* --top-module $(BENCH_TOP) -Mdir $(ENTRIES_DIR)/$*/internal $(BENCH_MODELS) \
	  $(call entries_sources,$*,$(BENCH_SOURCES)) $(BENCH_INTERNAL) > $(ENTRIES_DIR)/$*/internal_build.log

# STREAM BUILD
# Arguments of a run: design count, model count, folder.
entries_files = printf '%s\n' -DOCC_CAND_ENTRIES=$(2) $(BENCH_MODELS) \
	$(call entries_sources,$(1),$(THROUGHPUT_SOURCES)) > $(3)/files.f
entries_stream = poppy sim -f $(1)/files.f --top $(THROUGHPUT_TOP) --timescale 1ns/1ps \
	--seed $(THROUGHPUT_SEED) --cache $(1)/poppy --threads $(ENTRIES_THREADS) --build-threads $(ENTRIES_THREADS)

# ONE COUNT
# The bench's runs are judged as in sim.mk, in both builds, and the stream by its last line and its
# figure. The stream's limit is the grade's 80 cycles while a fully flagged block's 16 + 4E cycles
# fit in it, else the mission's 90 cycles alone, and it runs at that limit's clock period.
$(ENTRIES_TARGETS): entries-%: $(ENTRIES_DIR)/%/verilator/V$(BENCH_TOP) $(ENTRIES_DIR)/%/internal/V$(BENCH_TOP) \
		$(ENTRIES_DIR)/%/cheddar_occ.sv $(THROUGHPUT_SOURCES) $(BENCH_DIR)/runs.txt
	@failed=0; \
	dir=$(ENTRIES_DIR)/$*; \
	window=$$((16 + 4 * $*)); \
	if [ $$window -le 80 ]; then \
	  limit=80; period=0.8; applies="grade's 80 cycles (1.25 GHz)"; \
	else \
	  limit=90; period=0.89285; applies="mission's 90 cycles only (1.12 GHz)"; \
	fi; \
	rm -f $$dir/bench.txt; \
	runs=0; \
	bench_start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'a-zA-Z0-9\n' '_' | sed 's/^_*//'); \
	  log=$$dir/bench_$$name.log; \
	  run="$$dir/verilator/V$(BENCH_TOP)"; \
	  { $(call bench_judge,$(BENCH_PERIOD)); } >> $$dir/bench.txt; \
	  runs=$$((runs + 1)); \
	done < $(BENCH_DIR)/runs.txt; \
	bench_seconds=$$(echo "$$(date +%s.%N) - $$bench_start" | bc); \
	passed=$$(grep -c '^pass' $$dir/bench.txt); \
	sed 's/^/$* entries  bench  /' $$dir/bench.txt; \
	rm -f $$dir/internal.txt; \
	internal_runs=0; \
	internal_start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'a-zA-Z0-9\n' '_' | sed 's/^_*//'); \
	  log=$$dir/internal_$$name.log; \
	  run="$$dir/internal/V$(BENCH_TOP)"; \
	  { $(call bench_judge,$(BENCH_PERIOD)); } >> $$dir/internal.txt; \
	  internal_runs=$$((internal_runs + 1)); \
	done < $(BENCH_DIR)/runs.txt; \
	internal_seconds=$$(echo "$$(date +%s.%N) - $$internal_start" | bc); \
	internal_passed=$$(grep -c '^pass' $$dir/internal.txt); \
	sed 's/^/$* entries  internal  /' $$dir/internal.txt; \
	$(call entries_files,$*,$*,$$dir); \
	log=$$dir/stream.log; \
	start=$$(date +%s.%N); \
	status=0; \
	$(call entries_stream,$$dir) +period_ns=$$period +seed=$(THROUGHPUT_SEED) +limit=$$limit \
	  < /dev/null > $$log 2>&1 || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	figure=$$(sed -n 's/^FIGURE stream_cycles_per_block //p' $$log); \
	listed=$$(sed -n 's/^register file entries: .*, so \([0-9]*\) candidates .*/\1/p' $$log); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && [ -n "$$figure" ]; then \
	  stream=pass; \
	else \
	  stream=FAIL; failed=1; \
	fi; \
	printf '%s entries  stream %s  %6.1f s  %s ns  %s cycles a block  (%s)\n' $* $$stream $$seconds \
	  $$period "$${figure:-none}" $$log; \
	{ \
	  printf '%s entries: %s cycles a block with %s candidates a block, 16 + 4E = %s, limit the %s\n' \
	    $* "$${figure:-none}" "$${listed:-no}" $$window "$$applies"; \
	  printf '%s entries: stream %s in %0.1f s, bench %s of %s runs pass in %0.1f s, with the internal checks %s of %s in %0.1f s\n' \
	    $* $$stream $$seconds $$passed $$runs $$bench_seconds $$internal_passed $$internal_runs $$internal_seconds; \
	} > $$dir/summary.txt; \
	cat $$dir/summary.txt; \
	test $$failed -eq 0 && [ $$runs -gt 0 ] && [ $$passed -eq $$runs ] && [ $$internal_runs -eq $$runs ] \
	  && [ $$internal_passed -eq $$internal_runs ]

entries: $(ENTRIES_TARGETS)
	@cat $(foreach count,$(ENTRIES_COUNTS),$(ENTRIES_DIR)/$(count)/summary.txt)

# BAD INPUTS
# Each must fail the stream on the causes given and on nothing else: a model of 16 entries against
# the design at 12 fails results, a model package at 16 against the design at 18 fails the count
# alone, since their lists are equal, and against the design at 12 it fails the count and the
# figure. A few bands are enough.
ENTRIES_BAD_BANDS ?= 6

# Arguments: name, design count, model package count, plusargs, causes (patterns without spaces).
define entries_bad
dir=$(ENTRIES_DIR)/bad_$(1); \
mkdir -p $$dir; \
$(call entries_files,$(2),$(3),$$dir); \
log=$$dir/stream.log; \
status=0; \
$(call entries_stream,$$dir) +period_ns=0.8 +seed=$(THROUGHPUT_SEED) +bands=$(ENTRIES_BAD_BANDS) $(4) \
  < /dev/null > $$log 2>&1 || status=$$?; \
errors=$$(grep -c '^ERROR' $$log); \
matched=$$(grep -c -E '^ERROR.*($(subst $(space),|,$(strip $(5))))' $$log); \
found=1; \
for cause in $(5); do grep -q -E "^ERROR.*$$cause" $$log || found=0; done; \
if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && [ $$found -eq 1 ] && [ $$matched -eq $$errors ]; then \
  printf 'bad input %s: failed as it should, %s\n' $(1) "$$(grep -m 1 '^ERROR' $$log | cut -d' ' -f3-)"; \
else \
  printf 'bad input %s: did not fail on "%s" alone (%s)\n' $(1) '$(strip $(5))' $$log; failed=1; \
fi
endef

entries-bad: $(ENTRIES_DIR)/12/cheddar_occ.sv $(ENTRIES_DIR)/18/cheddar_occ.sv $(THROUGHPUT_SOURCES)
	@failed=0; \
	$(call entries_bad,model_16_design_12,12,12,+model_entries=16,expected); \
	$(call entries_bad,package_16_design_18,18,16,,register.file.entries); \
	$(call entries_bad,package_16_design_12,12,16,+model_entries=12,register.file.entries candidates.take); \
	test $$failed -eq 0
