# Tool commands and their options stand in tools/.
include tools/tools.mk
-include tools/sim.mk

.PHONY: all synth units flow ci ci-flow ci-signoff equivalence early check pictures signoff clean FORCE

all: flow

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

$(eval $(call stage,1_floorplan,$(SYNTH)/cheddar_occ.v,floorplan))
$(eval $(call stage,2_power,$(PNR)/1_floorplan.odb,pdn))
$(eval $(call stage,3_scan_swap,$(PNR)/2_power.odb,scan_swap))
$(eval $(call stage,4_global_place,$(PNR)/3_scan_swap.odb,global_place))
$(eval $(call stage,5_scan_stitch,$(PNR)/4_global_place.odb,scan_stitch))
$(eval $(call stage,6_detail_place,$(PNR)/5_scan_stitch.odb,detail_place))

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

# PICTURES
$(PNR)/%.png: $(PNR)/%.def flow/picture.tcl
	DEF=$< PICTURE=$@ RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
		> $(PNR)/$*.picture.log 2>&1

pictures: $(foreach stage,1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place,$(PNR)/$(stage).png)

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
	signoff run signoff/cheddar_occ.toml --early $<

ci-signoff:
	signoff run signoff/cheddar_occ.toml --only lock,design,bench

ci-flow: $(PNR)/6_detail_place.odb $(PNR)/6_detail_place.checked

ci: ci-signoff ci-flow check early equivalence

signoff:
	signoff run signoff/cheddar_occ.toml

clean:
	rm -rf build/*

.SECONDARY: $(foreach stage,1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place,$(PNR)/$(stage).def)

FORCE:
