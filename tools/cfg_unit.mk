# CROSSING UNIT BENCH
# The register slave and the clk/hclk crossing alone, at the grade's and the mission's clock
# periods, once with the synchronizers as written and once with a model of them that may take a
# change a cycle late. A run passes when no check failed and it gave its figures.

CFG_UNIT_DIR     := build/cfg_unit
CFG_UNIT_TOP     := occ_cfg_tb
CFG_UNIT_LISTS   := occ_cfg_tb occ_cfg_tb_random_sync
CFG_UNIT_PERIODS := 0.8 0.89285
CFG_UNIT_SEEDS   ?= 1 2 3 4 5
CFG_UNIT_RUN      = poppy sim tb/models/AND2x2_ASAP7_75t_L.v -f tests/cases/ahb/$$list.f --top $(CFG_UNIT_TOP) \
	--timescale 1ns/1ps -G CLK_PERIOD=$$period --seed $$seed --cache $(CFG_UNIT_DIR)/poppy_$$list \
	--threads 1 --build-threads 1

.PHONY: cfg-unit cfg-unit-bad

# One run: list, period, seed and log are set, extra holds plusargs.
define cfg_unit_run
start=$$(date +%s.%N); \
status=0; \
$(CFG_UNIT_RUN) $$extra < /dev/null > $$log 2>&1 || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(tail -n 1 $$log); \
write=$$(sed -n 's/^FIGURE write_to_core_ns //p' $$log); \
reply=$$(sed -n 's/^FIGURE status_to_hclk_cycles //p' $$log); \
set_disarm=$$(sed -n 's/^FIGURE set_disarm_hclk_cycles //p' $$log); \
status_disarm=$$(sed -n 's/^FIGURE status_disarm_clk_cycles //p' $$log)
endef

cfg-unit:
	@mkdir -p $(CFG_UNIT_DIR)
	@failed=0; \
	: > $(CFG_UNIT_DIR)/figures.txt; \
	for period in $(CFG_UNIT_PERIODS); do \
	  for list in $(CFG_UNIT_LISTS); do \
	    for seed in $(CFG_UNIT_SEEDS); do \
	      log=$(CFG_UNIT_DIR)/run_$${period}_$${list}_$$seed.log; \
	      extra=""; \
	      $(cfg_unit_run); \
	      if [ $$status -eq 0 ] && echo "$$last" | grep -q -E '^[0-9]+ passed, 0 failed$$' && \
	         [ -n "$$write" ] && [ -n "$$reply" ] && [ -n "$$set_disarm" ] && [ -n "$$status_disarm" ]; then \
	        printf 'pass  %5.1f s  %-10s  %-22s  seed %-2s  write to core %6s ns  status %5s hclk  disarm %4s hclk, %4s clk after a reset\n' \
	          $$seconds "$$period ns" $$list $$seed $$write $$reply $$set_disarm $$status_disarm; \
	        echo "$$period $$write $$reply $$set_disarm $$status_disarm" >> $(CFG_UNIT_DIR)/figures.txt; \
	      else \
	        printf 'FAIL  %5.1f s  %-10s  %-22s  seed %-2s  (%s)\n' $$seconds "$$period ns" $$list $$seed $$log; failed=1; \
	      fi; \
	    done; \
	  done; \
	done; \
	awk '{ if ($$2 > write[$$1]) write[$$1] = $$2; if ($$3 > reply[$$1]) reply[$$1] = $$3; \
	       if ($$4 > set_disarm[$$1]) set_disarm[$$1] = $$4; if ($$5 > status_disarm[$$1]) status_disarm[$$1] = $$5 } \
	     END { for (period in write) printf "worst at %s ns: write to core %s ns, status %s hclk cycles, last disarm %s hclk and %s clk cycles after a reset\n", \
	           period, write[period], reply[period], set_disarm[period], status_disarm[period] }' $(CFG_UNIT_DIR)/figures.txt | sort; \
	test $$failed -eq 0

# A bad input must fail, with at least one error of its own kind and every error within its scope.
# Arguments: name, file list, plusargs, the error of its own kind, the scope of every error.
define cfg_unit_bad
log=$(CFG_UNIT_DIR)/bad_$(1).log; \
list=$(2); \
period=0.8; \
seed=1; \
extra="$(3)"; \
$(cfg_unit_run); \
errors=$$(grep -c '^ERROR' $$log); \
cause=$$(grep -c -E '^ERROR.*($(4))' $$log); \
scope=$$(grep -c -E '^ERROR.*($(5))' $$log); \
if [ $$status -ne 0 ] && [ $$cause -gt 0 ] && [ $$scope -eq $$errors ] && grep -q -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
  printf 'bad input %s: failed as it should in %0.1f s, %s errors, %s of them: %s\n' $(1) $$seconds $$errors $$cause \
    "$$(grep -m 1 -E '^ERROR.*($(4))' $$log | sed 's/^ERROR: [^ ]* [0-9]*: //')"; \
else \
  printf 'bad input %s: did not fail on "%s" alone (%s)\n' $(1) '$(4)' $$log; failed=1; \
fi
endef

cfg-unit-bad:
	@mkdir -p $(CFG_UNIT_DIR)
	@failed=0; \
	$(call cfg_unit_bad,trust_default,occ_cfg_tb,+default_trust_limit=1ffe,LIMIT 1fff not 1ffe,TRUST|LIMIT); \
	$(call cfg_unit_bad,set_idle_1,occ_cfg_tb_random_sync,+cfg_idle=1 +rounds=600,set request acknowledged without a capture,set request|held word|core holds|core took|PENDING read 0); \
	$(call cfg_unit_bad,status_idle_7,occ_cfg_tb,+status_idle=7,status request acknowledged without a capture,status request|held status|STATUS); \
	test $$failed -eq 0
