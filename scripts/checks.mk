# The project's own checks of the targets that sign-off does not measure. Each reads what the
# flow has built so far and never starts a stage of it.
CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)

-include tools/checks.mk

PNR ?= build/pnr
ECO ?= build/eco
SYNTH ?= build/synth
CHECK_DIR := build/checks
CHECK_THREADS ?= 4
CHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MODELS := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v
CHECK_NAMES := floorplan scan reset clock slvt region feeds spares

# The newest stage database, whatever the flow has reached. A stage older than the one before it
# is left from an earlier run, so the walk stops there.
CHECK_STAGE = $(shell last=""; \
	for stage in $$(ls $(PNR) 2>/dev/null | sed -n 's/^\([0-9][0-9]*_[a-z_]*\)\.odb$$/\1/p' | sort -n); do \
	  if [ -n "$$last" ] && [ $(PNR)/$$stage.odb -ot $(PNR)/$$last.odb ]; then break; fi; \
	  last=$$stage; \
	done; echo $$last)

.PHONY: checks checks-bad check-spares-bad stage-views check-views check-views-bad $(addprefix check-,$(CHECK_NAMES))

# One check: its output goes to its log and the screen. Under the checks target a failure lets
# the others run, and the logs' last lines give the verdict.
define check_run
@mkdir -p $(CHECK_DIR)
$(CHECK_KEEP_GOING)@$(1) > $(CHECK_DIR)/$(2).log 2>&1; status=$$?; cat $(CHECK_DIR)/$(2).log; exit $$status
endef

checks: CHECK_KEEP_GOING := -
checks: $(addprefix check-,$(CHECK_NAMES))
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  tail -n 1 $(CHECK_DIR)/$$name.log 2>/dev/null | grep -q '^CHECK PASS' || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(CHECK_NAMES)"

# VIEWS OF THE NEWEST STAGE
# The flow's own write steps, on a copy in the checks' folder.
stage-views:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/stage.def $(CHECK_DIR)/stage.v
	$(CHECK_KEEP_GOING)@test -n "$(CHECK_STAGE)" || { echo "CHECK FAIL stage views: no stage database in $(PNR)"; exit 1; }
	@echo "views of $(CHECK_STAGE)"
	$(CHECK_KEEP_GOING)@ODB=$(PNR)/$(CHECK_STAGE).odb DEF=$(CHECK_DIR)/stage.def $(PLACE_AND_ROUTE) flow/write_def.tcl \
		> $(CHECK_DIR)/stage_def.log 2>&1 || { echo "CHECK FAIL stage views: see $(CHECK_DIR)/stage_def.log"; exit 1; }
	$(CHECK_KEEP_GOING)@ODB=$(PNR)/$(CHECK_STAGE).odb VERILOG=$(CHECK_DIR)/stage.v $(PLACE_AND_ROUTE) flow/write_netlist.tcl \
		> $(CHECK_DIR)/stage_netlist.log 2>&1 || { echo "CHECK FAIL stage views: see $(CHECK_DIR)/stage_netlist.log"; exit 1; }

# CHECKS
check-floorplan: stage-views
	$(call check_run,python3 scripts/check_floorplan.py --floorplan $(PNR)/1_floorplan.def \
		--placed $(CHECK_DIR)/stage.def --chains $(PNR)/scan_chains.txt --settings flow/settings.tcl,floorplan)

check-scan: stage-views
	$(call check_run,python3 scripts/scan_shift.py --netlist $(CHECK_DIR)/stage.v --chains $(PNR)/scan_chains.txt \
		--cells $(CHECK_CELLS) --models $(CHECK_MODELS) --simulator '$(CHECK_SIMULATOR)' --work $(CHECK_DIR)/scan,scan)

check-reset:
	$(call check_run,python3 scripts/reset_unknown.py --design design.json \
		--rtl-models $(CHECK_MODELS) tb/models/AND2x2_ASAP7_75t_L.v --netlist $(SYNTH)/cheddar_occ.v \
		--cells $(CHECK_CELLS) --models $(CHECK_MODELS) --simulator '$(CHECK_SIMULATOR)' --work $(CHECK_DIR)/reset,reset)

# Wires are estimated from placement unless CHECK_SPEF names the extracted parasitics of the stage.
CHECK_SPEF ?=

check-clock: stage-views
	$(call check_run,python3 scripts/clock_tree.py --def $(CHECK_DIR)/stage.def $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
		--sdc constraints/cheddar_occ_func.sdc --work $(CHECK_DIR)/clock,clock)

check-slvt: stage-views
	$(call check_run,python3 scripts/slvt_share.py --def $(CHECK_DIR)/stage.def,slvt)

check-region: stage-views
	$(call check_run,python3 scripts/register_file_region.py --def $(CHECK_DIR)/stage.def \
		--settings flow/settings.tcl,region)

# After a metal-only change the spares that it used are left out, and its list names them.
SPARES_USED ?=

check-spares: stage-views
	$(call check_run,python3 scripts/spare_coverage.py --def $(CHECK_DIR)/stage.def --settings flow/settings.tcl \
		--chains $(PNR)/scan_chains.txt $(if $(SPARES_USED),--used $(SPARES_USED)),spares)

# The grid is drawn before placement and never changes after, so the newest stage shows the
# straps that the sign-off's feed points must land on.
check-feeds: stage-views
	$(call check_run,python3 scripts/feed_points.py --config signoff/cheddar_occ_block.toml --def $(CHECK_DIR)/stage.def \
		--settings flow/settings.tcl,feeds)

# HAND-OFF VIEWS
# What make views wrote, against the RTL, the plan's pins and feed points, the port budgets and
# sign-off's setup slack on the same database, and a route trial of the abstract in a small top
# level. The views are never rebuilt here. The sign-off figure comes from the report that
# SIGNOFF_REPORT names, which must be of this database.
SIGNOFF_REPORT ?= build/signoff/cheddar_occ_1250/report.json
VIEW_DESIGN ?= design_1250.json
VIEW_CHECK = python3 scripts/check_views.py --design $(VIEW_DESIGN) --def $(HANDOFF)/12_final.def --settings flow/settings.tcl \
	--config signoff/cheddar_occ_block.toml --limits signoff/cheddar_occ_1250.limits.toml --lib-dir $(LIB_DIR) \
	--signoff-report $(SIGNOFF_REPORT) --views-script flow/views.tcl \
	--tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	--trial flow/abstract_trial.tcl --layout-tool '$(PLACE_AND_ROUTE)' --threads $(CHECK_THREADS)

check-views:
	$(call check_run,$(VIEW_CHECK) --views $(VIEWS) --work $(CHECK_DIR)/views,views)

# BAD INPUTS
# Each check must fail, for the reason given, on an input broken on purpose. The clock tree's
# comes from a DEF with a built tree, so CLOCK_TREE_DEF names one until the flow has it.
CHECK_BAD := $(CHECK_DIR)/bad
CHECK_CASES := tests/cases/checks
CLOCK_TREE_DEF ?= $(CHECK_DIR)/stage.def

define check_bad
@$(1) > $(CHECK_BAD)/$(2).log 2>&1; status=$$?; tail -n 1 $(CHECK_BAD)/$(2).log; \
	if [ $$status -ne 0 ] && tail -n 1 $(CHECK_BAD)/$(2).log | grep -q '^CHECK FAIL' && grep -q -F '$(3)' $(CHECK_BAD)/$(2).log; \
	then echo "bad input $(2): failed as it should"; else echo "bad input $(2): did not fail with '$(3)'"; exit 1; fi
endef

checks-bad: stage-views
	@mkdir -p $(CHECK_BAD)
	python3 $(CHECK_CASES)/broken_link.py --netlist $(CHECK_DIR)/stage.v --chains $(PNR)/scan_chains.txt \
		--out $(CHECK_BAD)/broken_link.v
	$(call check_bad,python3 scripts/scan_shift.py --netlist $(CHECK_BAD)/broken_link.v --chains $(PNR)/scan_chains.txt \
		--cells $(CHECK_CELLS) --models $(CHECK_MODELS) --simulator '$(CHECK_SIMULATOR)' --work $(CHECK_BAD)/scan,scan,first bit came out after)
	python3 $(CHECK_CASES)/unknown_output.py --netlist $(SYNTH)/cheddar_occ.v --out $(CHECK_BAD)/unknown_output.v
	$(call check_bad,python3 scripts/reset_unknown.py --design design.json \
		--rtl-models $(CHECK_MODELS) tb/models/AND2x2_ASAP7_75t_L.v --netlist $(CHECK_BAD)/unknown_output.v \
		--cells $(CHECK_CELLS) --models $(CHECK_MODELS) --simulator '$(CHECK_SIMULATOR)' --work $(CHECK_BAD)/reset,reset,hresp is unknown)
	python3 $(CHECK_CASES)/skewed_clock_pin.py --def $(CLOCK_TREE_DEF) --out $(CHECK_BAD)/skewed_clock_pin.def
	$(call check_bad,python3 scripts/clock_tree.py --def $(CHECK_BAD)/skewed_clock_pin.def \
		--sdc constraints/cheddar_occ_func.sdc --work $(CHECK_BAD)/clock,clock,hclk at SS: skew)
	python3 $(CHECK_CASES)/macro_gate_under_gate.py --def $(CLOCK_TREE_DEF) --out $(CHECK_BAD)/macro_gate_under_gate.def
	$(call check_bad,python3 scripts/clock_tree.py --def $(CHECK_BAD)/macro_gate_under_gate.def \
		--sdc constraints/cheddar_occ_func.sdc --work $(CHECK_BAD)/macro_gate,macro_gate,passes 2 clock gates)
	python3 $(CHECK_CASES)/too_many_slvt.py --def $(CHECK_DIR)/stage.def --out $(CHECK_BAD)/too_many_slvt.def
	$(call check_bad,python3 scripts/slvt_share.py --def $(CHECK_BAD)/too_many_slvt.def,slvt,of the standard cells are SLVT)
	python3 $(CHECK_CASES)/register_file_region.py --def $(CHECK_DIR)/stage.def --outside 1 --out $(CHECK_BAD)/region.def
	$(call check_bad,python3 scripts/register_file_region.py --def $(CHECK_BAD)/region.def --settings flow/settings.tcl,region,lie outside region)
	$(call check_bad,python3 scripts/feed_points.py --config $(CHECK_CASES)/feed_off_grid.toml \
		--def $(CHECK_DIR)/stage.def --settings flow/settings.tcl,feeds,off the array)

# The spare check on a plain cluster that lost a gate, on a reach of 10 um (for the rows and for the
# crossing), on the first interface cluster without one of its hclk flops, and on chains that part
# a cluster's flops.
SPARES_INTERFACE = $(shell grep -o -m 1 'spare_[0-9]*_dff_hclk_0' $(CHECK_DIR)/stage.def | sed 's/_dff_hclk_0$$//')
SPARES_PLAIN = $(firstword $(filter-out $(shell grep -o 'spare_[0-9]*_dff_hclk_0' $(CHECK_DIR)/stage.def | sed 's/_dff_hclk_0$$//'),\
	$(shell grep -o 'spare_[0-9]*_nand2_1' $(CHECK_DIR)/stage.def | sed 's/_nand2_1$$//' | sort -u)))

check-spares-bad: stage-views
	@mkdir -p $(CHECK_BAD)
	python3 $(CHECK_CASES)/spare_cell_removed.py --def $(CHECK_DIR)/stage.def --cell $(SPARES_PLAIN)_nand2_1 \
		--out $(CHECK_BAD)/spare_cell_removed.def
	$(call check_bad,python3 scripts/spare_coverage.py --def $(CHECK_BAD)/spare_cell_removed.def --settings flow/settings.tcl \
		--chains $(PNR)/scan_chains.txt,spares_removed,cluster $(SPARES_PLAIN:spare_%=%) is incomplete: 1 nand2$(comma) not 2)
	$(call check_bad,python3 scripts/spare_coverage.py --def $(CHECK_DIR)/stage.def --settings flow/settings.tcl \
		--chains $(PNR)/scan_chains.txt --reach 10,spares_reach,beyond the reach of 10.0 um)
	$(call check_bad,python3 scripts/spare_coverage.py --def $(CHECK_DIR)/stage.def --settings flow/settings.tcl \
		--chains $(PNR)/scan_chains.txt --reach 10,spares_crossing_reach,of the crossing has)
	python3 $(CHECK_CASES)/spare_cell_removed.py --def $(CHECK_DIR)/stage.def --cell $(SPARES_INTERFACE)_dff_hclk_0 \
		--out $(CHECK_BAD)/interface_cell_removed.def
	$(call check_bad,python3 scripts/spare_coverage.py --def $(CHECK_BAD)/interface_cell_removed.def --settings flow/settings.tcl \
		--chains $(PNR)/scan_chains.txt,spares_interface,complete interface clusters within the reach$(comma) not 3)
	python3 $(CHECK_CASES)/spare_chain_split.py --chains $(PNR)/scan_chains.txt --cluster 05 --out $(CHECK_BAD)/chains_split.txt
	$(call check_bad,python3 scripts/spare_coverage.py --def $(CHECK_DIR)/stage.def --settings flow/settings.tcl \
		--chains $(CHECK_BAD)/chains_split.txt,spares_chain,cluster 05 dff_clk: no two of its flops follow each other)
	$(if $(SPARES_USED),grep -v '^spare_' $(SPARES_USED) > $(CHECK_BAD)/spares_used_short.txt; \
		grep '^spare_' $(SPARES_USED) | sed 1d >> $(CHECK_BAD)/spares_used_short.txt)
	$(if $(SPARES_USED),$(call check_bad,python3 scripts/spare_coverage.py --def $(CHECK_DIR)/stage.def \
		--settings flow/settings.tcl --chains $(PNR)/scan_chains.txt --used $(CHECK_BAD)/spares_used_short.txt,spares_used,is incomplete))

# The views check on a pin moved off its edge, a bus bit left out of the FF model, a fill budget
# that the setup arcs of the SS model can't meet, and an abstract blocked over its pins, whose
# route trial runs every net into the obstruction.
VIEW_CASES := tests/cases/views

check-views-bad:
	@mkdir -p $(CHECK_BAD)
	python3 $(VIEW_CASES)/broken_views.py --views $(VIEWS) --move-pin clk --out $(CHECK_BAD)/moved_pin
	$(call check_bad,$(VIEW_CHECK) --views $(CHECK_BAD)/moved_pin --work $(CHECK_BAD)/views,moved_pin,pin clk is on the north edge)
	python3 $(VIEW_CASES)/broken_views.py --views $(VIEWS) --drop-bit 'res_data[31]' --out $(CHECK_BAD)/dropped_bit
	$(call check_bad,$(VIEW_CHECK) --views $(CHECK_BAD)/dropped_bit --work $(CHECK_BAD)/views,dropped_bit,output res_data[31] has no clock-to-output arc in the FF model)
	$(call check_bad,$(VIEW_CHECK) --views $(VIEWS) --limits $(VIEW_CASES)/tight_fill_budget.toml --work $(CHECK_BAD)/views,tight_budget,fill_valid misses its setup budget)
	python3 $(VIEW_CASES)/broken_views.py --views $(VIEWS) --cover-pins --out $(CHECK_BAD)/covered_pins
	$(call check_bad,$(VIEW_CHECK) --views $(CHECK_BAD)/covered_pins --work $(CHECK_BAD)/views,covered_pins,nets run into the obstruction)
	python3 $(VIEW_CASES)/broken_views.py --views $(VIEWS) --unknown-master INVx1_ASAP7_75t_R --out $(CHECK_BAD)/unknown_master
	$(call check_bad,$(VIEW_CHECK) --views $(CHECK_BAD)/unknown_master --work $(CHECK_BAD)/views,unknown_master,cell masters of the netlist have no library)
	python3 $(VIEW_CASES)/broken_views.py --views $(VIEWS) --drop-leakage --out $(CHECK_BAD)/no_leakage
	$(call check_bad,$(VIEW_CHECK) --views $(CHECK_BAD)/no_leakage --work $(CHECK_BAD)/views,no_leakage,the TT model gives the block no leakage)

.DEFAULT_GOAL := $(CHECKS_SAVED_GOAL)
