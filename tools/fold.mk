# FOLD OF THE RESULT_STALL FLAG
# Release 3.2's function is the synthesis of its patched copy. The folded RTL must synthesize to
# the same function, so both are built here and compared netlist against netlist. Release 3.0's
# fold of release 2.1's MARK_ERROR clear is proved by this file as it stands at release 3.0.
FOLD := build/fold
FOLD_RELEASE := c9ee7b0
FOLD_NAME := result_stall
# A commit whose RTL is compared, or the working tree with an empty value.
FOLD_COMMIT ?=
FOLD_COMMIT_ID = $(if $(FOLD_COMMIT),$(shell git rev-parse --verify -q '$(FOLD_COMMIT)^{commit}'))
FOLD_INPUTS := tools/synth.tcl constraints/cheddar_occ_func.sdc tools/tools.mk tools/fold.mk
FOLD_EQ = $(shell mkdir -p $(FOLD) && realpath $(FOLD))

# The proof runs beside other work, so its threads stay at 8 whatever THREADS says.
fold-proof fold-proof-bad $(FOLD)/%: override THREADS := 8

.PHONY: fold-proof fold-proof-bad

# A file list of design.json's form, rewritten to the rtl/ folder under a root.
fold_files = python3 -c 'import json, sys; \
	print("\n".join(sys.argv[1] + f[f.index("rtl/"):] for f in json.load(sys.stdin)["files"]))'

# RELEASE 3.2
# Its RTL and patch come from the release commit, so neither the copy flow nor the working tree
# takes part. A hunk that needs an offset or fuzz fails, as in the release's own flow.
$(FOLD)/reference.stamp: FORCE
	@git cat-file -e '$(FOLD_RELEASE)^{commit}' 2>/dev/null \
		|| { echo "fold-proof: commit $(FOLD_RELEASE) of release 3.2 is not in this clone (a shallow clone needs git fetch --unshallow)"; exit 1; }
	$(call stamp,$@,$(FOLD_INPUTS),$(FOLD_RELEASE) $(LEAK_PRICE))

$(FOLD)/reference/files.txt: $(FOLD)/reference.stamp
	rm -rf $(FOLD)/reference
	mkdir -p $(FOLD)/reference
	git archive $(FOLD_RELEASE) rtl eco/$(FOLD_NAME)/rtl.patch | tar -x -C $(FOLD)/reference
	patch -p1 -F0 --no-backup-if-mismatch -d $(FOLD)/reference -i eco/$(FOLD_NAME)/rtl.patch \
		> $(FOLD)/reference/patch.log 2>&1 || { cat $(FOLD)/reference/patch.log; echo "fold-proof: the release's patch does not apply"; exit 1; }
	@! grep -E -i 'offset|fuzz|hunk' $(FOLD)/reference/patch.log || { echo "fold-proof: the release's patch does not apply cleanly"; exit 1; }
	git show $(FOLD_RELEASE):design_$(FOLD_NAME).json | $(fold_files) $(FOLD)/reference/ > $@

# FOLDED RTL
# rtl/ and design.json of FOLD_COMMIT, or the working tree's with FOLD_COMMIT empty.
$(FOLD)/folded.stamp: FORCE
	@test -z "$(FOLD_COMMIT)" -o -n "$(FOLD_COMMIT_ID)" || { echo "fold-proof: FOLD_COMMIT=$(FOLD_COMMIT) is not a commit of this clone"; exit 1; }
	$(call stamp,$@,$(FOLD_INPUTS) $(if $(FOLD_COMMIT),,design.json $(RTL)),$(FOLD_COMMIT_ID) $(LEAK_PRICE))

$(FOLD)/folded/files.txt: $(FOLD)/folded.stamp
	rm -rf $(FOLD)/folded
	mkdir -p $(FOLD)/folded
ifeq ($(FOLD_COMMIT),)
	$(fold_files) '' < design.json > $@
else
	git archive $(FOLD_COMMIT_ID) rtl | tar -x -C $(FOLD)/folded
	git show $(FOLD_COMMIT_ID):design.json | $(fold_files) $(FOLD)/folded/ > $@
endif

# BAD INPUT
# A copy of the folded RTL whose write to STATUS clears RESULT_STALL on bit 10 instead of bit 9.
$(FOLD)/bad/files.txt: $(FOLD)/folded/files.txt
	rm -rf $(FOLD)/bad
	mkdir -p $(FOLD)/bad/rtl
	cp $$(cat $<) $(FOLD)/bad/rtl/
	sed -i 's/assign stall_clear = write_status & hwdata\[9\];/assign stall_clear = write_status \& hwdata[10];/' \
		$(FOLD)/bad/rtl/occ_ahb_regs.sv
	@grep -q -F 'assign stall_clear = write_status & hwdata[10];' $(FOLD)/bad/rtl/occ_ahb_regs.sv \
		|| { echo "fold-proof-bad: the stall clear's decode was not found in occ_ahb_regs.sv"; exit 1; }
	sed 's|^.*/|$(FOLD)/bad/rtl/|' $< > $@

# SYNTHESIS
# The release's script and settings on each side, at the RTL's own entry count.
define fold_synth
$(FOLD)/synth_$(1)/cheddar_occ.v: $(FOLD)/$(1)/files.txt
	rm -rf $(FOLD)/synth_$(1)
	mkdir -p $(FOLD)/synth_$(1)
	$$(SYNTHESIZE) $(FOLD)/synth_$(1) '' $$$$(cat $$<) > $(FOLD)/synth_$(1)/synth.log 2>&1 \
		|| { tail -20 $(FOLD)/synth_$(1)/synth.log; exit 1; }
	@! grep -E '$$(SYNTH_SDC_WARNING)' $(FOLD)/synth_$(1)/synth.log || { echo "synthesis: a constraint did not apply"; exit 1; }
	python3 scripts/count_cells.py $$@ > $(FOLD)/synth_$(1)/counts.txt
endef
$(foreach side,reference folded bad,$(eval $(call fold_synth,$(side))))

# EQUIVALENCE
# Register by register, since synthesis keeps every register under its RTL name on both sides.
# Each pair's next state and every output is then a comparison of logic alone, which needs no
# hints and settles no reset. Neither netlist has scan, so scan_en stays free.
fold_eq_job = printf '%s\n' \
	"input_paths: ['in/reference.v', 'in/folded.v']" \
	"verilog_design1_top: cheddar_occ" \
	"verilog_design2_top: cheddar_occ" \
	"liberty_files: [$(EQ_LIB_LIST)]" \
	"registers: paired" \
	"clock: [clk, hclk]" \
	"control_rule: off" \
	"threads: $(THREADS)" \
	"budget_wall_s: $(1)" \
	"report_json: report.json"

# Arguments: proof folder under build/fold, candidate side.
define fold_prove
rm -rf $(FOLD_EQ)/$(1)
mkdir -p $(FOLD_EQ)/$(1)/in
cp $(FOLD)/synth_reference/cheddar_occ.v $(FOLD_EQ)/$(1)/in/reference.v
cp $(FOLD)/synth_$(2)/cheddar_occ.v $(FOLD_EQ)/$(1)/in/folded.v
$(call fold_eq_job,$(EQ_BUDGET)) > $(FOLD_EQ)/$(1)/job.yaml
endef

# Only exit 0 passes, since 2 is no answer.
fold-proof: $(FOLD)/synth_reference/cheddar_occ.v $(FOLD)/synth_folded/cheddar_occ.v
	$(call fold_prove,proof,folded)
	cd $(FOLD_EQ)/proof && $(EQ_CHECK) job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; \
	if [ $$status -ne 0 ]; then echo "fold-proof: the folded RTL is not proved equal to release 3.2 (exit $$status)"; fi; \
	exit $$status

# The bad input must end in a difference at the stall clear's request register (exit 1), since exit 2
# is no answer.
fold_difference = python3 -c 'import json, sys; comparison = json.load(open(sys.argv[1]))["comparison"]; \
	sys.exit(not any(sys.argv[2] in difference["golden"] for difference in comparison["differences"]))'

fold-proof-bad: $(FOLD)/synth_reference/cheddar_occ.v $(FOLD)/synth_bad/cheddar_occ.v
	$(call fold_prove,proof_bad,bad)
	cd $(FOLD_EQ)/proof_bad && $(EQ_CHECK) job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; \
	if [ $$status -eq 1 ] && $(fold_difference) report.json u_cfg_cdc.stall_clear_request; \
	then echo "bad input fold: not equivalent at u_cfg_cdc.stall_clear_request, as it should be"; \
	else echo "bad input fold: did not end not equivalent at u_cfg_cdc.stall_clear_request (exit $$status)"; exit 1; fi
