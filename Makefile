# Tool commands and their options stand in tools/.
include tools/tools.mk
-include tools/sim.mk
include tools/entries.mk
include tools/bench_bad.mk
include scripts/checks.mk
include scripts/eco.mk
include scripts/metal_eco.mk
include scripts/abstract.mk
include tools/fold.mk

.DEFAULT_GOAL := all

.PHONY: all synth units flow gds eco checks-eco checks-change power-by-cause signoff-rows power-workloads views register-file-paths scan-capture ci ci-flow ci-layout ci-signoff ci-equiv equivalence early check pictures signoff clean FORCE

all: gds eco

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH := build/synth
PNR := build/pnr
FLOW_ENV = PNR_DIR=$(PNR) NETLIST=$(SYNTH)/cheddar_occ.v SDC=constraints/cheddar_occ_func.sdc

# An empty value keeps the RTL's parameter. A value counts cells at another entry count.
CAND_ENTRIES ?=
LEAK_PRICE ?= 0.04

# STAMPS
# A stage reruns only when the content of its inputs changes. Its stamp holds their hash and is
# rewritten, with a new date, only when that hash differs.
define stamp
@mkdir -p $(dir $(1))
@sum=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$sum" ]; then echo "$$sum" > $(1); fi
endef

FLOW_COMMON := flow/common.tcl flow/settings.tcl constraints/cheddar_occ_func.sdc tools/tools.mk

# SYNTHESIS
$(SYNTH)/inputs.stamp: FORCE
	$(call stamp,$@,$(RTL) tools/synth.tcl constraints/cheddar_occ_func.sdc tools/tools.mk,$(CAND_ENTRIES) $(LEAK_PRICE) $(THREADS))

$(SYNTH)/cheddar_occ.v: $(SYNTH)/inputs.stamp
	rm -rf $(SYNTH)/stages
	$(SYNTHESIZE) $(SYNTH) '$(CAND_ENTRIES)' $(RTL) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@! grep -E '$(SYNTH_SDC_WARNING)' $(SYNTH)/synth.log || { echo "synthesis: a constraint did not apply"; exit 1; }
	python3 scripts/count_cells.py $(SYNTH)/cheddar_occ.v > $(SYNTH)/counts.txt
	cat $(SYNTH)/counts.txt

synth: $(SYNTH)/cheddar_occ.v

# Cells by unit, from a build that keeps every module. It counts only and feeds no later stage.
units: $(SYNTH)/inputs.stamp
	mkdir -p build/synth_units
	$(SYNTHESIZE_BY_UNIT) build/synth_units '$(CAND_ENTRIES)' $(RTL) > build/synth_units/synth.log 2>&1
	awk '/^===/ { module = $$2 } /cells$$/ && module { print module, $$1; module = "" }' build/synth_units/cell_usage.txt

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
define stage
$(PNR)/$(1).stamp: $(2) FORCE
	$$(call stamp,$$@,$(2) flow/$(3).tcl $(FLOW_COMMON))

$(PNR)/$(1).odb: $(PNR)/$(1).stamp
	$(FLOW_ENV) $(PLACE_AND_ROUTE) flow/$(3).tcl > $(PNR)/$(1).log 2>&1 || { tail -20 $(PNR)/$(1).log; exit 1; }
	@! grep -E '$(UNMATCHED_CONSTRAINT)' $(PNR)/$(1).log || { echo "$(1): a constraint matches nothing"; exit 1; }
	@cat $(PNR)/reports/$(1)/summary.txt
endef

$(eval $(call stage,1_floorplan,$(SYNTH)/cheddar_occ.v flow/abstract_pins.txt,floorplan))
$(eval $(call stage,2_power,$(PNR)/1_floorplan.odb,pdn))
$(eval $(call stage,3_scan_swap,$(PNR)/2_power.odb,scan_swap))
$(eval $(call stage,4_global_place,$(PNR)/3_scan_swap.odb,global_place))
$(eval $(call stage,4_spare_cells,$(PNR)/4_global_place.odb,spare_cells))
$(eval $(call stage,5_scan_stitch,$(PNR)/4_spare_cells.odb,scan_stitch))
$(eval $(call stage,6_detail_place,$(PNR)/5_scan_stitch.odb,detail_place))
$(eval $(call stage,7_clock_tree,$(PNR)/6_detail_place.odb,clock_tree))
$(eval $(call stage,8_tree_repair,$(PNR)/7_clock_tree.odb,tree_repair))
$(eval $(call stage,9_global_route,$(PNR)/8_tree_repair.odb,global_route))
$(eval $(call stage,10_detail_route,$(PNR)/9_global_route.odb,detail_route))
$(eval $(call stage,11_eco,$(PNR)/10_detail_route.odb,eco))

# FINAL LAYOUT
# The routed database, its DEF and netlist, and the GDS streamed by KLayout with the platform's
# layer map, each cell kept as an instance of its drawn layout.
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef
GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(PNR)/12_final.def: $(PNR)/11_eco.odb flow/final.tcl
	$(FLOW_ENV) $(PLACE_AND_ROUTE) flow/final.tcl > $(PNR)/12_final.log 2>&1 || { tail -20 $(PNR)/12_final.log; exit 1; }

$(PNR)/12_final.gds: $(PNR)/12_final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(GDS_LEFS)" \
		-rd "cells=$(GDS_CELLS)" -rd def_file=$< -rd gds_file=$@ > $(PNR)/12_final.gds.log 2>&1 \
		|| { tail -20 $(PNR)/12_final.gds.log; exit 1; }
	tail -1 $(PNR)/12_final.gds.log

gds: $(PNR)/12_final.gds $(PNR)/12_final.png

# The routed picture that the run records keep, drawn coarser and with fewer colours to stay small.
runs/routed.png: $(PNR)/12_final.def flow/picture.tcl
	DEF=$< PICTURE=$(PNR)/12_final_small.png RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
		flow/picture.tcl > $(PNR)/12_final.picture.log 2>&1
	magick $(PNR)/12_final_small.png -colors 32 PNG8:$@

# LEAKAGE RECOVERY
# The last stage: threshold-voltage swaps on the routed database, each to a twin of the same
# footprint and pins, so that no cell moves and no wire changes. It starts from the routed
# database and its extracted parasitics, and its layout is the one handed off.
ECO := build/eco
ECO_READING := $(ECO)/reading
ECO_ENV = PNR_DIR=$(ECO) ECO_DIR=$(ECO) START_ODB=$(PNR)/12_final.odb START_SPEF=$(PNR)/11_eco.spef \
	SDC=constraints/cheddar_occ_func.sdc SIGNOFF_READING=$(ECO_READING)
vt_libs = $(filter-out %_250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_[LRS]*VT_$(1)_nldm_2*.lib.gz)) \
	$(foreach vt,LVT SLVT RVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

$(ECO)/cells_%.txt: eco/vt_tables.py
	mkdir -p $(ECO)
	python3 eco/vt_tables.py --out $@ $(call vt_libs,$*)

# Sign-off's own timing of the routed layout, whose reading of each endpoint the recovery holds
# its targets to. The endpoint comparison in sign-off's timing reads the same run. A run empties
# its folder, so the stamp stands beside it.
SIGNOFF_THREADS ?= 6
SIGNOFF_ROUTED_RUN := build/signoff/cheddar_occ_1250-routed

$(SIGNOFF_ROUTED_RUN).stamp: $(PNR)/12_final.def FORCE
	$(call stamp,$@,$(PNR)/12_final.def signoff/cheddar_occ_1250.toml signoff/cheddar_occ_block.toml \
		signoff/cheddar_occ_1250.limits.toml constraints/cheddar_occ_func.sdc constraints/cheddar_occ_shift.sdc)

$(SIGNOFF_ROUTED_RUN)/report.json: $(SIGNOFF_ROUTED_RUN).stamp
	signoff run -j $(SIGNOFF_THREADS) signoff/cheddar_occ_1250.toml -D layout=pnr --only slack \
		--out $(SIGNOFF_ROUTED_RUN) > $(SIGNOFF_ROUTED_RUN).log 2>&1 || { tail -20 $(SIGNOFF_ROUTED_RUN).log; exit 1; }

$(ECO_READING)/func_ss.txt $(ECO_READING)/func_ff.txt &: $(SIGNOFF_ROUTED_RUN)/report.json scripts/signoff_endpoints.py
	python3 scripts/signoff_endpoints.py --run $(SIGNOFF_ROUTED_RUN) --out $(ECO_READING)

$(ECO)/inputs.stamp: $(PNR)/12_final.def $(ECO)/cells_TT.txt $(ECO)/cells_SS.txt $(ECO_READING)/func_ss.txt FORCE
	$(call stamp,$@,$(PNR)/12_final.def $(PNR)/11_eco.spef $(ECO)/cells_TT.txt $(ECO)/cells_SS.txt \
		$(ECO_READING)/func_ss.txt $(ECO_READING)/func_ff.txt eco/common.tcl eco/settings.tcl eco/vt_swap.tcl $(FLOW_COMMON))

$(ECO)/12_final.odb $(ECO)/12_final.def $(ECO)/12_final.v $(ECO)/12_final.spef &: $(ECO)/inputs.stamp
	$(ECO_ENV) $(PLACE_AND_ROUTE) eco/vt_swap.tcl > $(ECO)/vt_swap.log 2>&1 || { tail -20 $(ECO)/vt_swap.log; exit 1; }
	cat $(ECO)/reports/summary.txt

# ROOM COST
# The same recovery on the same routed layout with release 3.0's allowance of 125 ps on the patch
# classes, in a folder of its own, so that the leakage that the larger room costs is measured.
# Its layout is never handed off.
ECO_TRIAL := build/eco_125

$(ECO_TRIAL)/12_final.odb $(ECO_TRIAL)/12_final.spef &: $(ECO)/inputs.stamp
	@mkdir -p $(ECO_TRIAL)
	cp $(ECO)/cells_TT.txt $(ECO)/cells_SS.txt $(ECO_TRIAL)/
	$(ECO_ENV) PNR_DIR=$(ECO_TRIAL) ECO_DIR=$(ECO_TRIAL) PATCH_ALLOWANCE=125 $(PLACE_AND_ROUTE) eco/vt_swap.tcl \
		> $(ECO_TRIAL)/vt_swap.log 2>&1 || { tail -20 $(ECO_TRIAL)/vt_swap.log; exit 1; }
	cat $(ECO_TRIAL)/reports/summary.txt

# The project's checks read a layout's floorplan and chains beside it, and the ECO keeps both.
$(ECO)/1_floorplan.def $(ECO)/scan_chains.txt &: $(PNR)/1_floorplan.def $(ECO)/12_final.def
	cp $(PNR)/1_floorplan.def $(PNR)/scan_chains.txt $(ECO)/

ECO_GDS_LEFS := $(GDS_LEFS) $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
ECO_GDS_CELLS := $(GDS_CELLS) $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

$(ECO)/12_final.gds: $(ECO)/12_final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(ECO_GDS_LEFS)" \
		-rd "cells=$(ECO_GDS_CELLS)" -rd def_file=$< -rd gds_file=$@ > $(ECO)/12_final.gds.log 2>&1 \
		|| { tail -20 $(ECO)/12_final.gds.log; exit 1; }
	tail -1 $(ECO)/12_final.gds.log

eco: $(ECO)/12_final.gds

# HAND-OFF VIEWS
# The views are those of the hand-off layout, the leakage recovery's (HANDOFF names another).
# Each corner's timing model comes from a session of its own, with only that corner's libraries,
# and from constraints without the driving cells, which the top's own drivers replace. The
# constraints of each mode are timed as signed off at SS and FF, and written with every port delay
# as a number: -max as at SS and -min as at FF.
HANDOFF ?= $(ECO)
HANDOFF_CHECKS ?= build/checks_eco
VIEWS ?= build/views
VIEW_CORNERS := ss ff tt
VIEW_MODES := func shift
VIEW_THREADS ?= 4
VIEW_ENV = PNR_DIR=$(HANDOFF) VIEWS=$(VIEWS) THREADS=$(VIEW_THREADS)
VIEW_INPUTS := $(HANDOFF)/12_final.def flow/views.tcl eco/common.tcl $(FLOW_COMMON)

# Written again with every new layout, since the views' check holds each view to the DEF's date.
$(VIEWS)/cheddar_occ.in.sdc: constraints/cheddar_occ_func.sdc $(HANDOFF)/12_final.def
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

# Sign-off's extraction, since the layout tool's was seen to give 9.7% more wire capacitance.
$(VIEWS)/extracted.spef: $(HANDOFF)/12_final.def flow/extract_views.tcl flow/settings.tcl
	mkdir -p $(VIEWS)
	DEF=$< SPEF=$@ openroad -no_init -threads $(VIEW_THREADS) -exit flow/extract_views.tcl > $(VIEWS)/extracted.log 2>&1 \
		|| { tail -20 $(VIEWS)/extracted.log; exit 1; }

$(VIEWS)/cheddar_occ_%.lib $(VIEWS)/cheddar_occ_%.spef: $(VIEWS)/cheddar_occ.in.sdc $(VIEWS)/extracted.spef $(VIEW_INPUTS)
	$(VIEW_ENV) VIEW=model CORNER=$* SDC=$< EXTRACTED=$(VIEWS)/extracted.spef $(PLACE_AND_ROUTE) flow/views.tcl \
		> $(VIEWS)/model_$*.log 2>&1 \
		|| { tail -20 $(VIEWS)/model_$*.log; exit 1; }

$(VIEWS)/cheddar_occ.lef $(VIEWS)/cheddar_occ.v &: $(VIEWS)/cheddar_occ.in.sdc $(VIEW_INPUTS)
	$(VIEW_ENV) VIEW=layout CORNER=ss SDC=$< $(PLACE_AND_ROUTE) flow/views.tcl > $(VIEWS)/layout.log 2>&1 \
		|| { tail -20 $(VIEWS)/layout.log; exit 1; }

define view_constraints
$(VIEWS)/timed/$(1)_$(2).sdc: constraints/cheddar_occ_$(1).sdc $(VIEWS)/cheddar_occ_$(2).spef $(VIEW_INPUTS)
	$$(VIEW_ENV) VIEW=constraints MODE=$(1) CORNER=$(2) SDC=$$< $$(PLACE_AND_ROUTE) flow/views.tcl \
		> $(VIEWS)/constraints_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS)/constraints_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,$(eval $(call view_constraints,$(mode),$(corner)))))

$(VIEWS)/cheddar_occ_%.sdc: $(VIEWS)/timed/%_ss.sdc $(VIEWS)/timed/%_ff.sdc scripts/view_constraints.py
	python3 scripts/view_constraints.py --mode $* --max $(VIEWS)/timed/$*_ss.sdc $(VIEWS)/timed/$*_ss.arrivals \
		--min $(VIEWS)/timed/$*_ff.sdc $(VIEWS)/timed/$*_ff.arrivals --out $@

$(VIEWS)/cheddar_occ.gds: $(HANDOFF)/12_final.gds
	cp $< $@

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cheddar_occ_$(corner).lib $(VIEWS)/cheddar_occ_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/cheddar_occ_$(mode).sdc) \
	$(VIEWS)/cheddar_occ.lef $(VIEWS)/cheddar_occ.v $(VIEWS)/cheddar_occ.gds

# The tables of the integration notes come from the views and the stitched chains of the hand-off
# layout, and from the scan check's log of its checks for the inversion of each chain.
.PHONY: integration-tables
integration-tables:
	python3 scripts/integration_tables.py --views $(VIEWS) --def $(HANDOFF)/12_final.def --chains $(HANDOFF)/scan_chains.txt \
		--scan-log $(HANDOFF_CHECKS)/scan.log --config signoff/cheddar_occ_block.toml --out doc/integration_tables.rst

# CHECKS
# The database must have every endpoint constrained, legal macros and every supply pin on the
# grid. The floorplan check holds layout and settings to the plan's targets.
$(PNR)/%.checked: $(PNR)/%.odb flow/check.tcl
	$(FLOW_ENV) ODB=$< $(PLACE_AND_ROUTE) flow/check.tcl > $(PNR)/$*.check.log 2>&1 || { tail -20 $(PNR)/$*.check.log; exit 1; }
	touch $@

$(PNR)/%.def: $(PNR)/%.odb
	$(FLOW_ENV) ODB=$< DEF=$@ $(PLACE_AND_ROUTE) flow/write_def.tcl > $(PNR)/$*.def.log 2>&1

check: $(PNR)/1_floorplan.def $(PNR)/6_detail_place.def
	python3 scripts/check_floorplan.py --floorplan $(PNR)/1_floorplan.def --placed $(PNR)/6_detail_place.def \
		--chains $(PNR)/scan_chains.txt --settings flow/settings.tcl

# REGISTER FILE PATHS
# Slack from the register file's read registers to each window's macros, and into its entries, on
# the placed and the routed database.
$(PNR)/reports/register_file_%.txt: $(PNR)/%.odb flow/register_file_paths.tcl
	$(FLOW_ENV) ODB=$< REPORT=$@ $(PLACE_AND_ROUTE) flow/register_file_paths.tcl > $(PNR)/reports/register_file_$*.log 2>&1 \
		|| { tail -20 $(PNR)/reports/register_file_$*.log; exit 1; }
	cat $@

register-file-paths: $(PNR)/reports/register_file_6_detail_place.txt $(PNR)/reports/register_file_12_final.txt

# SCAN CAPTURE
# On the routed database of the hand-off, the ECO's, and its extracted wires: the paths between clk and hclk under a capture
# edge on both pins, and the setup and hold that the shift enable asks at the block's pins.
CAPTURE_THREADS ?= 4

$(ECO)/reports/scan_capture.txt: $(ECO)/12_final.odb $(ECO)/12_final.spef flow/scan_capture.tcl eco/common.tcl \
		$(FLOW_COMMON) constraints/cheddar_occ_shift.sdc
	@mkdir -p $(ECO)/reports
	PNR_DIR=$(ECO) SDC=constraints/cheddar_occ_shift.sdc SPEF=$(ECO)/12_final.spef REPORT=$@ THREADS=$(CAPTURE_THREADS) \
		$(PLACE_AND_ROUTE) flow/scan_capture.tcl > $(ECO)/reports/scan_capture.log 2>&1 \
		|| { tail -20 $(ECO)/reports/scan_capture.log; exit 1; }
	cat $@

scan-capture: $(ECO)/reports/scan_capture.txt

# PICTURES
$(PNR)/%.png: $(PNR)/%.def flow/picture.tcl
	DEF=$< PICTURE=$@ RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
		> $(PNR)/$*.picture.log 2>&1

pictures: $(foreach stage,1_floorplan 2_power 3_scan_swap 4_global_place 4_spare_cells 5_scan_stitch 6_detail_place,$(PNR)/$(stage).png)

flow: $(PNR)/6_detail_place.odb $(PNR)/6_detail_place.checked pictures

# EQUIVALENCE
# The netlist of the placed database, scan stitched, against the RTL. The checker refuses paths
# through links, so it runs in the real folder behind build/.
EQ = $(shell mkdir -p build && realpath build)/equivalence
EQ_BUDGET ?= 600

equivalence: $(PNR)/6_detail_place.odb
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	$(FLOW_ENV) ODB=$< VERILOG=$(EQ)/in/net.v $(PLACE_AND_ROUTE) flow/write_netlist.tcl > $(EQ)/netlist.log 2>&1
	$(EQ_REFERENCE) -o $(EQ)/in/ref.v $(RTL) > $(EQ)/reference.log 2>&1
	cp -r $(SYNTH)/stages $(EQ)/in/stages
	$(call eq_job,$(EQ_BUDGET)) > $(EQ)/job.yaml
	cd $(EQ) && $(EQ_CHECK) job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; exit $$status

# SIGN-OFF
early: $(PNR)/6_detail_place.def
	signoff run signoff/cheddar_occ_1250.toml --early $<

# CONTINUOUS INTEGRATION
# Sign-off's function checks run beside the flow. The layout checks read the placed database, so
# they start only once the flow has written it.
CI_CHECKS := check-region check-slvt check-scan check-reset check-feeds check-spares

ci-signoff:
	signoff run -j 6 signoff/cheddar_occ.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run -j 6 signoff/cheddar_occ_1250.toml --only lock,design,bench --out build/signoff/ci_1250

ci-flow: $(PNR)/6_detail_place.odb $(PNR)/6_detail_place.checked

ci-layout: ci-flow
	$(MAKE) -j1 check early equivalence
	$(MAKE) -j1 $(CI_CHECKS)

# Sign-off's equiv and rtl checks on the placed layout: its netlist against the synthesis and the
# RTL.
ci-equiv: ci-flow
	signoff run -j 2 signoff/cheddar_occ_1250.toml -D layout=pnr -D stage=6_detail_place \
		--only equiv,rtl --out build/signoff/ci_equiv

# Sign-off's function checks start first, since they take longest.
ci: ci-signoff ci-layout ci-equiv bench-internal bench-rows throughput cfg-unit entries

# SIGNOFF_ARGS=--record writes a run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

# Release 4.0. The hand-off layout after the leakage recovery is signed off with the grade's and
# the mission's configurations side by side, then its power and drop on the two-row workload at
# both periods. Sign-off has timed the routed layout before the recovery, which reads it. Then the
# project's checks, the recovery's comparisons in both timers, each endpoint class's room for a
# patch before and after the recovery and the leakage that the room costs against a recovery at
# 125 ps, the proof of the folded RTL against release 3.2's changed copy with its bad input, and
# the abstract of the hand-off views against release 1.1's. A failure lets the rest run, and the
# target fails at the end.
signoff: $(PNR)/11_eco.checked $(PNR)/12_final.def $(PNR)/12_final.gds $(PNR)/1_floorplan.def \
		$(ECO)/12_final.gds $(ECO)/1_floorplan.def $(VIEWS)/cheddar_occ.lef
	@mkdir -p build/signoff
	status=0; \
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/cheddar_occ_1250.toml \
		> build/signoff/cheddar_occ_1250.log 2>&1 & grade=$$!; \
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/cheddar_occ.toml \
		> build/signoff/cheddar_occ.log 2>&1 & mission=$$!; \
	wait $$grade || status=1; \
	wait $$mission || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' build/signoff/cheddar_occ_1250.log build/signoff/cheddar_occ.log; \
	$(MAKE) -j1 signoff-rows > build/signoff/rows.log 2>&1 & rows=$$!; \
	$(MAKE) -j1 checks-eco || status=1; \
	$(MAKE) -j2 compare-endpoints leakage || status=1; \
	$(MAKE) -j1 compare-endpoints-signoff SIGNOFF_RELEASE_RUN=$(SIGNOFF_ROUTED_RUN) \
		SIGNOFF_ECO_RUN=build/signoff/cheddar_occ_1250 || status=1; \
	$(MAKE) -j1 patch-room PATCH_LAYOUT=$(PNR) || status=1; \
	$(MAKE) -j1 patch-room PATCH_LAYOUT=$(ECO) || status=1; \
	$(MAKE) -j2 room-cost || status=1; \
	$(MAKE) -j1 fold-proof fold-proof-bad || status=1; \
	$(MAKE) -j1 check-abstract || status=1; \
	wait $$rows || status=1; \
	cat build/signoff/rows.log; \
	$(MAKE) -s power-workloads || status=1; \
	sha256sum $(ECO)/12_final.def; \
	exit $$status

# TWO 8K ROWS
# Sign-off's power and drop on two block rows of an 8K frame at the product's block rate, the
# bench's run rows, at both periods, on the hand-off layout. The default runs keep the sustained
# workload, which the power goal judges.
ROWS_DEF = $(ECO)/12_final.def

signoff-rows: $(ROWS_DEF)
	@mkdir -p build/signoff
	status=0; \
	signoff run -j 4 signoff/cheddar_occ_1250.toml -D power_run=+test=rows --only power,ir \
		--out build/signoff/rows_1250 > build/signoff/rows_1250.log 2>&1 & grade=$$!; \
	signoff run -j 4 signoff/cheddar_occ.toml -D power_run=+test=rows --only power,ir \
		--out build/signoff/rows_1120 > build/signoff/rows_1120.log 2>&1 & mission=$$!; \
	wait $$grade || status=1; \
	wait $$mission || status=1; \
	grep -E '^(PASS|FAIL|N/A|SIGNOFF)' build/signoff/rows_1250.log build/signoff/rows_1120.log; \
	exit $$status

# Power by cause, energy a block, the macros' access shares and drop, for both workloads at both
# periods, from the sign-off runs above. Each grade's stated power a macro is its macro_mw.
power-workloads:
	cd scripts && python3 power_by_cause.py \
		--run "sustained, 800 ps" $(abspath build/signoff/cheddar_occ_1250) 1.68 \
		--run "two rows, 800 ps" $(abspath build/signoff/rows_1250) 1.68 \
		--run "sustained, 892.85 ps" $(abspath build/signoff/cheddar_occ) 1.5 \
		--run "two rows, 892.85 ps" $(abspath build/signoff/rows_1120) 1.5

# POWER BY CAUSE
# The grade's sign-off power of the hand-off layout against an earlier run's, cause by cause, for
# the run records. POWER_BEFORE names the earlier run's folder. The stated 1.68 mW a macro is the
# grade's macro_mw.
POWER_BEFORE ?=
power-by-cause:
	@test -n "$(POWER_BEFORE)" || { echo "power by cause: POWER_BEFORE names no sign-off run"; exit 1; }
	cd scripts && python3 power_by_cause.py --before $(abspath $(POWER_BEFORE)) \
		--after $(abspath build/signoff/cheddar_occ_1250) --macro-mw 1.68

# The project's checks on the ECO's layout, in a folder of their own.
checks-eco: $(ECO)/12_final.def $(ECO)/1_floorplan.def
	$(MAKE) -j1 checks PNR=$(ECO) CHECK_DIR=build/checks_eco CHECK_SPEF=$(ECO)/12_final.spef

# The project's checks on the layout of the metal-only change, with the spares that it used left
# out of the spare check.
checks-change: $(METAL_LAYOUT)/12_final.def $(METAL_LAYOUT)/1_floorplan.def $(METAL)/spares.txt
	$(MAKE) -j1 checks PNR=$(METAL_LAYOUT) CHECK_DIR=build/checks_change CHECK_SPEF=$(METAL_LAYOUT)/12_final.spef \
		SPARES_USED=$(METAL)/spares.txt

clean:
	rm -rf build/*

.SECONDARY: $(foreach stage,1_floorplan 2_power 3_scan_swap 4_global_place 4_spare_cells 5_scan_stitch 6_detail_place,$(PNR)/$(stage).def) \
	$(foreach stage,7_clock_tree 8_tree_repair 9_global_route 10_detail_route 11_eco,$(PNR)/$(stage).odb)

FORCE:
