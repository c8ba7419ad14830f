# RESULT_STALL FLAG
# Release 3.1's RTL, bench and unit bench stay as they are, so that make still rebuilds release
# 3.0's database. The change is a pair of patches on a copy of them in build/change/src, and every
# target here works on that copy.
CHANGE := build/change
CHANGE_SRC := $(CHANGE)/src
CHANGE_PATCHES := eco/result_stall/rtl.patch eco/result_stall/bench.patch
CHANGE_COPIED := rtl tb model tests/cases/ahb
CHANGE_DESIGN := design_result_stall.json
CHANGE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHANGE_DESIGN)"))["files"]))')
CHANGE_BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(CHANGE_DESIGN)")); \
	print(" ".join(d["files"] + d["bench"]["files"]))')
CHANGE_BENCH_MODELS := $(addprefix $(CHANGE_SRC)/,$(BENCH_MODELS))
CHANGE_PERIODS := 0.8 0.89285
METAL_PLACES := eco/result_stall/places.txt

.PHONY: change-sources change-synth change-equivalence change-bench change-bench-internal change-cfg-unit \
	change-throughput change-function change-function-mission change-function-grade ci-change

# COPY AND PATCHES
# A hunk that needs an offset or fuzz fails as well, since the patches are written against
# release 3.1 exactly.
$(CHANGE)/inputs.stamp: FORCE
	$(call stamp,$@,$(CHANGE_PATCHES) $(shell find $(CHANGE_COPIED) -type f | sort),$(CHANGE_COPIED))

$(CHANGE_SRC)/patched: $(CHANGE)/inputs.stamp
	rm -rf $(CHANGE_SRC)
	mkdir -p $(CHANGE_SRC)/tests/cases
	cp -r rtl tb model $(CHANGE_SRC)/
	cp -r tests/cases/ahb $(CHANGE_SRC)/tests/cases/
	@for patch in $(CHANGE_PATCHES); do \
	  log=$(CHANGE)/$$(basename $$patch .patch).log; \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(CHANGE_SRC) -i $(CURDIR)/$$patch > $$log 2>&1 \
	    || { cat $$log; echo "$$patch does not apply"; exit 1; }; \
	  ! grep -E -i 'offset|fuzz|hunk' $$log || { echo "$$patch does not apply cleanly"; exit 1; }; \
	  echo "$$patch: $$(grep -c '^patching file' $$log) files patched"; \
	done
	touch $@

change-sources: $(CHANGE_SRC)/patched

# SYNTHESIS
# The same script and settings as the release's synthesis.
CHANGE_SYNTH := $(CHANGE)/synth

$(CHANGE_SYNTH)/cheddar_occ.v: $(CHANGE_SRC)/patched tools/synth.tcl constraints/cheddar_occ_func.sdc tools/tools.mk
	rm -rf $(CHANGE_SYNTH)
	mkdir -p $(CHANGE_SYNTH)
	$(SYNTHESIZE) $(CHANGE_SYNTH) '$(CAND_ENTRIES)' $(CHANGE_RTL) > $(CHANGE_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(CHANGE_SYNTH)/synth.log; exit 1; }
	@! grep -E '$(SYNTH_SDC_WARNING)' $(CHANGE_SYNTH)/synth.log || { echo "synthesis: a constraint did not apply"; exit 1; }
	python3 scripts/count_cells.py $@ > $(CHANGE_SYNTH)/counts.txt
	cat $(CHANGE_SYNTH)/counts.txt

change-synth: $(CHANGE_SYNTH)/cheddar_occ.v

# EQUIVALENCE
# The synthesized netlist against the patched RTL. The checker refuses paths through links, so it
# runs in the real folder behind build/.
CHANGE_EQ = $(shell mkdir -p build && realpath build)/change/equivalence

change-equivalence: $(CHANGE_SYNTH)/cheddar_occ.v
	rm -rf $(CHANGE_EQ)
	mkdir -p $(CHANGE_EQ)/in
	cp $< $(CHANGE_EQ)/in/net.v
	$(CHANGE_EQ_REFERENCE) -o $(CHANGE_EQ)/in/ref.v $(CHANGE_RTL) > $(CHANGE_EQ)/reference.log 2>&1 \
		|| { tail -20 $(CHANGE_EQ)/reference.log; exit 1; }
	cp -r $(CHANGE_SYNTH)/stages $(CHANGE_EQ)/in/stages
	$(call change_eq_job,$(EQ_BUDGET)) > $(CHANGE_EQ)/job.yaml
	cd $(CHANGE_EQ) && $(EQ_CHECK) job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; exit $$status

# BENCH, UNIT BENCH AND STREAM THROUGHPUT
# The release's own targets, pointed at the copy. Each bench folder gets the run list of the
# changed design first, so that the release's rule does not write the release's list there.
change_runs = mkdir -p $(1) && python3 -c 'import json; print("\n".join(json.load(open("$(CHANGE_DESIGN)"))["bench"]["plusargs"]))' \
	> $(1)/runs.txt

CHANGE_BENCH_VARS = BENCH_SOURCES="$(CHANGE_BENCH_SOURCES)" BENCH_MODELS="$(CHANGE_BENCH_MODELS)"

change-bench: $(CHANGE_SRC)/patched
	@failed=0; \
	for period in $(CHANGE_PERIODS); do \
	  $(call change_runs,$(CHANGE)/bench_$$period); \
	  echo "bench at $$period ns"; \
	  $(MAKE) --no-print-directory -f tools/sim.mk bench BENCH_DIR=$(CHANGE)/bench_$$period BENCH_PERIOD=$$period \
	    $(CHANGE_BENCH_VARS) || failed=1; \
	done; \
	test $$failed -eq 0

change-bench-internal: $(CHANGE_SRC)/patched
	@$(call change_runs,$(CHANGE)/bench_internal)
	@$(MAKE) --no-print-directory -f tools/sim.mk bench-internal BENCH_DIR=$(CHANGE)/bench_internal \
		BENCH_INTERNAL=$(CHANGE_SRC)/tb/occ_internal_checks.sv $(CHANGE_BENCH_VARS)

# The unit bench's file lists name rtl/ and tests/ from the root, so it runs inside the copy.
change-cfg-unit: $(CHANGE_SRC)/patched
	@$(MAKE) --no-print-directory -C $(CHANGE_SRC) -f $(CURDIR)/tools/cfg_unit.mk cfg-unit \
		CFG_UNIT_DIR=$(CURDIR)/$(CHANGE)/cfg_unit

change-throughput: $(CHANGE_SRC)/patched
	@$(MAKE) --no-print-directory -f tools/sim.mk throughput THROUGHPUT_DIR=$(CHANGE)/throughput \
		THROUGHPUT_SOURCES="$(CHANGE_RTL) $(filter %_pkg.sv,$(CHANGE_BENCH_SOURCES)) $(THROUGHPUT_BENCH)" \
		$(CHANGE_BENCH_VARS)

# SIGN-OFF
# Function checks only, since the changed layout does not exist yet. The two runs are apart, so
# that they can run side by side.
change-function: change-function-mission change-function-grade

change-function-mission: $(CHANGE_SRC)/patched
	signoff run -j 6 signoff/cheddar_occ_result_stall.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/result_stall_function

change-function-grade: $(CHANGE_SRC)/patched
	signoff run -j 6 signoff/cheddar_occ_1250_result_stall.toml --only lock,design,bench \
		--out build/signoff/result_stall_1250_function

# What CI runs on the copy, beside the release's own checks. The internal checks stay out, to
# keep CI within its time.
ci-change: change-function change-equivalence change-cfg-unit
