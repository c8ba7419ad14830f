# BAD INPUTS OF THE BENCH CHECKS
# Each bad input is a bench run on a copy of the design with one RTL file broken, or with a
# plusarg that only this target gives. It must fail with at least one error of its own kind
# and every error within its scope. Errors are the bench's ERROR lines and the failed
# assertions of the internal checks.

BAD_DIR := build/bench_bad
BAD_OPT := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: bench-bad

# BROKEN COPIES
# Arguments: name, RTL file, sed script, the lines that the script must remove and add (1 for
# one line deleted, 2 for one line replaced).
define bad_copy
$(BAD_DIR)/$(1)/$(notdir $(2)): $(2)
	mkdir -p $$(@D)
	sed -E '$(3)' $$< > $$@
	test "$$$$(diff $$< $$@ | grep -c '^[<>]')" = $(4) || { echo "bad input $(1): the edit of $(2) is not as planned"; exit 1; }
endef

# the lane's base flag without its reset, which no port shows
$(eval $(call bad_copy,lane_reset,rtl/occ_sad_lane.sv,/^      sum_base <= 1.b0;$$$$/d,1))

# a gather that never waits for block j - 2's commit
$(eval $(call bad_copy,gather_early,rtl/occ_research.sv,s/^(  assign chain_ready +=) .*$$$$/\1 1;/,2))

# a clear of RESULT_STALL dropped when a set starts at the end of its data phase
$(eval $(call bad_copy,stall_clear_lost,rtl/occ_cfg_cdc.sv,s/if \(stall_clear_h & cfg_valid_h\) begin/if (stall_clear_h \& cfg_valid_h \& ~cfg_start) begin/,2))

# a clear of RESULT_STALL kept across hresetn
$(eval $(call bad_copy,stall_clear_kept,rtl/occ_cfg_cdc.sv,/^      stall_clear_request <= 1.b0;$$$$/d,1))

# a write during a set that carries a clear of RESULT_STALL not sent
$(eval $(call bad_copy,thresh_lost,rtl/occ_cfg_cdc.sv,s/^      end else if \(cfg_send_h\) begin$$$$/      end else if (cfg_send_h \& ~(cfg_request \& stall_clear_hold)) begin/,2))

# BUILDS
# Arguments: name, entry count, RTL file that the copy replaces, further bench files.
bad_sources = $(patsubst $(3),$(BAD_DIR)/$(1)/$(notdir $(3)),$(call entries_sources,$(2),$(BENCH_SOURCES)))

define bad_build
$(BAD_DIR)/$(1)/obj/V$(BENCH_TOP): $(call bad_sources,$(1),$(2),$(3)) $(BENCH_MODELS) $(4) design.json
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(ENTRIES_JOBS) $(BAD_OPT) \
	  -DOCC_CAND_ENTRIES=$(2) --top-module $(BENCH_TOP) -Mdir $(BAD_DIR)/$(1)/obj $(BENCH_MODELS) \
	  $(call bad_sources,$(1),$(2),$(3)) $(4) > $(BAD_DIR)/$(1)/build.log
endef

$(eval $(call bad_build,lane_reset_12,12,rtl/occ_sad_lane.sv,$(BENCH_INTERNAL)))
$(eval $(call bad_build,lane_reset_18,18,rtl/occ_sad_lane.sv,$(BENCH_INTERNAL)))
$(eval $(call bad_build,gather_early,12,rtl/occ_research.sv,$(BENCH_INTERNAL)))
$(eval $(call bad_build,stall_clear_lost,16,rtl/occ_cfg_cdc.sv,))
$(eval $(call bad_build,stall_clear_kept,16,rtl/occ_cfg_cdc.sv,))
$(eval $(call bad_build,thresh_lost,16,rtl/occ_cfg_cdc.sv,))

# The copy of a unit at two counts is the same file.
$(BAD_DIR)/lane_reset_12/occ_sad_lane.sv $(BAD_DIR)/lane_reset_18/occ_sad_lane.sv: $(BAD_DIR)/lane_reset/occ_sad_lane.sv
	mkdir -p $(@D)
	cp $< $@

BAD_BINARIES := $(foreach name,lane_reset_12 lane_reset_18 gather_early stall_clear_lost stall_clear_kept thresh_lost,\
	$(BAD_DIR)/$(name)/obj/V$(BENCH_TOP))

# RUNS
# Arguments: name, binary, plusargs, the error of its own kind, the scope of every error.
define bad_run
log=$(BAD_DIR)/$(1).log; \
status=0; \
$(2) $(3) +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1 || status=$$?; \
errors=$$(grep -c -E '^ERROR|%Error: .*Assertion failed' $$log); \
cause=$$(grep -E '^ERROR|%Error: .*Assertion failed' $$log | grep -c -E '$(4)'); \
scope=$$(grep -E '^ERROR|%Error: .*Assertion failed' $$log | grep -c -E '$(5)'); \
if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log; then broke=1; else broke=0; fi; \
if [ $$broke -eq 1 ] && [ $$cause -gt 0 ] && [ $$scope -eq $$errors ]; then \
  printf 'bad input %s: failed as it should, %s errors, %s of them: %s\n' $(1) $$errors $$cause \
    "$$(grep -E '^ERROR|%Error: .*Assertion failed' $$log | grep -m 1 -E '$(4)' | sed -E 's/^(ERROR at [0-9]+: |.*Assertion failed in [^ ]*: )//')"; \
else \
  printf 'bad input %s: did not fail on "%s" alone, %s errors, %s of its kind, %s in scope (%s)\n' $(1) '$(4)' \
    $$errors $$cause $$scope $$log; failed=1; \
fi
endef

bench-bad: $(BAD_BINARIES) $(BENCH_BINARY) $(ENTRIES_DIR)/12/verilator/V$(BENCH_TOP) $(ENTRIES_DIR)/18/verilator/V$(BENCH_TOP)
	@failed=0; \
	$(call bad_run,held_column_free_12,$(ENTRIES_DIR)/12/verilator/V$(BENCH_TOP),+test=covered +held_column_free,no held triple hands block j over,no held triple); \
	$(call bad_run,held_column_free_16,$(BENCH_BINARY),+test=uncovered +held_column_free,no held triple hands block j over,no held triple); \
	$(call bad_run,held_column_free_18,$(ENTRIES_DIR)/18/verilator/V$(BENCH_TOP),+test=covered +held_column_free,no held triple hands block j over,no held triple); \
	$(call bad_run,gather_early_12,$(BAD_DIR)/gather_early/obj/V$(BENCH_TOP),+test=covered,wrote an entry with only,gather of block); \
	$(call bad_run,lane_reset_12,$(BAD_DIR)/lane_reset_12/obj/V$(BENCH_TOP),+test=core_reset,lane: flags,lane: flags); \
	$(call bad_run,lane_reset_18,$(BAD_DIR)/lane_reset_18/obj/V$(BENCH_TOP),+test=core_reset,lane: flags,lane: flags); \
	$(call bad_run,stall_clear_alone,$(BENCH_BINARY),+test=registers +stall_clear_alone,0 stalls inside the free interval cleared,behind a set); \
	$(call bad_run,stall_clear_lost,$(BAD_DIR)/stall_clear_lost/obj/V$(BENCH_TOP),+test=registers,after a clear behind a set,behind a set); \
	$(call bad_run,stall_clear_kept,$(BAD_DIR)/stall_clear_kept/obj/V$(BENCH_TOP),+test=ahb_reset,then a stall after its bound,after a clear of RESULT_STALL); \
	$(call bad_run,thresh_lost,$(BAD_DIR)/thresh_lost/obj/V$(BENCH_TOP),+test=registers,results of its frame differ,after a clear of RESULT_STALL|frame [0-9]+ block); \
	test $$failed -eq 0
