# METAL-ONLY CHANGE
# A change of function made on the hand-off layout by moving pins of its cells and spare cells and
# routing the touched nets again. Nothing is added, removed, moved, resized or swapped. The base
# is the hand-off layout, and the new function is the synthesized netlist of the changed RTL, which
# CHANGE_NETLIST names: a copy of the sources with the change's patches, synthesized with the
# release's script and settings. No change is defined on the release, so it has no default.
METAL_BASE ?= $(ECO)
CHANGE_NETLIST ?=
METAL := build/change/metal
METAL_LAYOUT := build/change/layout
METAL_THREADS ?= 4
# New registers held to a cluster (REGISTER CLUSTER a line), and the longest run before a hop.
METAL_PLACES ?=
METAL_REACH ?= 60
METAL_PYTHON = PYTHONPATH=eco/metal python3
METAL_SCRIPTS := eco/metal/netlist.py eco/metal/rectify.py eco/metal/spares.py
METAL_CELLS := $(METAL)/cells.json
METAL_EQ = $(shell mkdir -p $(METAL) && realpath $(METAL))/proof
METAL_EQ_BUDGET ?= 600

.PHONY: metal-eco metal-eco-check metal-eco-bad metal-eco-proof

# The base's database, parasitics, DEF and netlist, the new netlist and the scripts decide the
# patch. The layout step also reads its own script and the flow's settings.
$(METAL)/base.stamp: FORCE
	@test -f $(METAL_BASE)/12_final.odb || { echo "metal change: $(METAL_BASE)/12_final.odb is missing"; exit 1; }
	$(call stamp,$@,$(addprefix $(METAL_BASE)/12_final.,odb spef def v),$(METAL_BASE))

$(METAL)/inputs.stamp: $(METAL)/base.stamp $(CHANGE_NETLIST) FORCE
	@test -n "$(CHANGE_NETLIST)" || { echo "metal change: CHANGE_NETLIST names no netlist of a changed RTL"; exit 1; }
	@test -f $(CHANGE_NETLIST) || { echo "metal change: $(CHANGE_NETLIST) is missing"; exit 1; }
	$(call stamp,$@,$(METAL)/base.stamp $(CHANGE_NETLIST) $(METAL_SCRIPTS) tools/tools.mk $(METAL_PLACES),$(METAL_REACH))

$(METAL)/layout.stamp: $(METAL)/inputs.stamp FORCE
	$(call stamp,$@,$(METAL)/inputs.stamp eco/metal/apply.tcl eco/common.tcl $(FLOW_COMMON))

# Setup slack at SS of every net of the base, so that the patch taps nets with room for the load.
$(METAL)/net_slack.txt: $(METAL)/base.stamp eco/metal/net_slack.tcl
	PNR_DIR=$(METAL)/slack START_ODB=$(METAL_BASE)/12_final.odb START_SPEF=$(METAL_BASE)/12_final.spef \
		SDC=constraints/cheddar_occ_func.sdc THREADS=$(METAL_THREADS) OUT=$@ \
		$(PLACE_AND_ROUTE) eco/metal/net_slack.tcl > $(METAL)/net_slack.log 2>&1 || { tail -20 $(METAL)/net_slack.log; exit 1; }

# The cell functions are read once from the libraries and kept beside the patch.
$(METAL_CELLS): eco/metal/netlist.py
	@mkdir -p $(METAL)
	rm -f $@
	$(METAL_PYTHON) -c 'import netlist, os; netlist.read_liberty(netlist.library_paths(os.environ["FLOW_HOME"] \
		+ "/platforms/asap7/lib/NLDM"), cache="$@")'

# PATCH
$(METAL)/plan.json $(METAL)/patch.v &: $(METAL)/inputs.stamp $(METAL_CELLS) $(METAL)/net_slack.txt
	$(METAL_PYTHON) eco/metal/rectify.py --base $(METAL_BASE)/12_final.v --new $(CHANGE_NETLIST) --cells $(METAL_CELLS) \
		--slack $(METAL)/net_slack.txt --patch $(METAL)/patch.v --plan $(METAL)/plan.json > $(METAL)/rectify.log 2>&1 \
		|| { tail -20 $(METAL)/rectify.log; exit 1; }
	tail -1 $(METAL)/rectify.log

# SPARES
# The patch is mapped onto the kinds of the free spares, then each mapped cell and new register
# takes a spare. The change list is checked against the new netlist before any layout work.
$(METAL)/expressions.v: $(METAL)/patch.v $(METAL)/inputs.stamp
	rm -rf $(METAL)/spare_lib
	$(METAL_PYTHON) eco/metal/spares.py prepare --base $(METAL_BASE)/12_final.v --def $(METAL_BASE)/12_final.def \
		--cells $(METAL_CELLS) --patch $< --liberty $(METAL)/spare_lib --expressions $@

$(METAL)/mapped.v: $(METAL)/expressions.v
	$(call map_to_spares,$@,$<,$(METAL)/spare_lib/*.lib) > $(METAL)/mapped.log 2>&1 || { tail -20 $(METAL)/mapped.log; exit 1; }

$(METAL)/changes.txt $(METAL)/registers.json $(METAL)/spares.txt &: $(METAL)/mapped.v $(METAL)/plan.json
	$(METAL_PYTHON) eco/metal/spares.py assign --base $(METAL_BASE)/12_final.v --def $(METAL_BASE)/12_final.def \
		--cells $(METAL_CELLS) --plan $(METAL)/plan.json --mapped $(METAL)/mapped.v --changes $(METAL)/changes.txt \
		--map $(METAL)/registers.json --table $(METAL)/spares.txt $(if $(METAL_PLACES),--places $(METAL_PLACES)) \
		--reach $(METAL_REACH) > $(METAL)/assign.log 2>&1 \
		|| { tail -20 $(METAL)/assign.log; exit 1; }
	$(METAL_PYTHON) eco/metal/spares.py check --base $(METAL_BASE)/12_final.v --changes $(METAL)/changes.txt \
		--cells $(METAL_CELLS) --new $(CHANGE_NETLIST) --map $(METAL)/registers.json > $(METAL)/changes_check.log 2>&1; \
		status=$$?; tail -1 $(METAL)/changes_check.log; exit $$status
	cat $(METAL)/spares.txt

# LAYOUT
$(METAL_LAYOUT)/12_final.odb $(METAL_LAYOUT)/12_final.def $(METAL_LAYOUT)/12_final.v $(METAL_LAYOUT)/12_final.spef &: \
		$(METAL)/changes.txt $(METAL)/layout.stamp
	@mkdir -p $(METAL_LAYOUT)
	PNR_DIR=$(METAL_LAYOUT) START_ODB=$(METAL_BASE)/12_final.odb START_SPEF=$(METAL_BASE)/12_final.spef \
		SDC=constraints/cheddar_occ_func.sdc CHANGES=$(METAL)/changes.txt THREADS=$(METAL_THREADS) \
		$(PLACE_AND_ROUTE) eco/metal/apply.tcl > $(METAL_LAYOUT)/apply.log 2>&1 \
		|| { tail -20 $(METAL_LAYOUT)/apply.log; exit 1; }
	cat $(METAL_LAYOUT)/reports/summary.txt

$(METAL_LAYOUT)/12_final.gds: $(METAL_LAYOUT)/12_final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(ECO_GDS_LEFS)" \
		-rd "cells=$(ECO_GDS_CELLS)" -rd def_file=$< -rd gds_file=$@ > $(METAL_LAYOUT)/12_final.gds.log 2>&1 \
		|| { tail -20 $(METAL_LAYOUT)/12_final.gds.log; exit 1; }
	tail -1 $(METAL_LAYOUT)/12_final.gds.log

# The project's checks read the floorplan and chains beside a layout, and the change keeps both.
$(METAL_LAYOUT)/1_floorplan.def $(METAL_LAYOUT)/scan_chains.txt &: $(METAL_LAYOUT)/12_final.def $(METAL_BASE)/1_floorplan.def
	cp $(METAL_BASE)/1_floorplan.def $(METAL_BASE)/scan_chains.txt $(METAL_LAYOUT)/

metal-eco: $(METAL_LAYOUT)/12_final.gds $(METAL_LAYOUT)/1_floorplan.def
	$(MAKE) -j1 metal-eco-check

# CHECKS
# The layout's own netlist against the new netlist, by signatures.
metal-eco-check: $(METAL_LAYOUT)/12_final.v $(METAL)/registers.json
	$(METAL_PYTHON) eco/metal/spares.py check --base $(METAL_LAYOUT)/12_final.v --cells $(METAL_CELLS) \
		--new $(CHANGE_NETLIST) --map $(METAL)/registers.json > $(METAL_LAYOUT)/check.log 2>&1; \
		status=$$?; cat $(METAL_LAYOUT)/check.log; exit $$status

# The change list with one connection left out must fail the check.
metal-eco-bad: CHECK_BAD := $(METAL)/bad
metal-eco-bad: $(METAL)/changes.txt
	@mkdir -p $(CHECK_BAD)
	$(call check_bad,$(METAL_PYTHON) eco/metal/spares.py check --base $(METAL_BASE)/12_final.v \
		--changes $(METAL)/changes.txt --drop 0 --cells $(METAL_CELLS) --new $(CHANGE_NETLIST) \
		--map $(METAL)/registers.json,dropped_connection,differs:)

# The layout's netlist proved equal to the new netlist by the equivalence checker, which refuses
# paths through links and so runs in the real folder.
metal-eco-proof: $(METAL_LAYOUT)/12_final.v $(METAL)/registers.json
	rm -rf $(METAL_EQ) && mkdir -p $(METAL_EQ)/in
	$(METAL_PYTHON) eco/metal/spares.py proof --base $(METAL_LAYOUT)/12_final.v --new $(CHANGE_NETLIST) \
		--map $(METAL)/registers.json --out $(METAL_EQ)/in
	$(call metal_eq_job,$(METAL_EQ_BUDGET)) > $(METAL_EQ)/job.yaml
	cd $(METAL_EQ) && $(EQ_CHECK) job.yaml > check.log 2>&1; status=$$?; tail -3 check.log; exit $$status

# REACH
# Each run of the patch and each touched net of the base, timed in sign-off's extraction of the
# changed layout and of the base: setup at SS and hold at FF, one corner a session. The base's
# parasitics come from a sign-off run of its own configuration (make signoff makes it).
PATCH_REACH := build/change/reach
PATCH_REACH_BEFORE ?= build/signoff/base_parasitics
PATCH_REACH_AFTER ?= build/signoff/change_1250
PATCH_REACH_INPUTS := scripts/patch_reach.tcl scripts/eco_layout.tcl flow/settings.tcl constraints/cheddar_occ_func.sdc

.PHONY: patch-reach

$(PATCH_REACH)/nets.txt: $(METAL)/changes.txt
	@mkdir -p $(PATCH_REACH)
	$(METAL_PYTHON) eco/metal/spares.py touched --base $(METAL_BASE)/12_final.v --changes $< > $@

$(PATCH_REACH)/after_%.txt: $(PATCH_REACH)/nets.txt $(METAL_LAYOUT)/12_final.odb $(PATCH_REACH_AFTER)/report.json $(PATCH_REACH_INPUTS)
	@test -f $(PATCH_REACH_AFTER)/parasitics/$(call uppercase,$*).spef || { echo "reach: no parasitics in $(PATCH_REACH_AFTER)"; exit 1; }
	THREADS=$(METAL_THREADS) ODB=$(METAL_LAYOUT)/12_final.odb SPEF=$(PATCH_REACH_AFTER)/parasitics/$(call uppercase,$*).spef \
		SDC=constraints/cheddar_occ_func.sdc CORNER=$* CHANGES=$(METAL)/changes.txt NETS=$< OUT=$@ \
		$(PLACE_AND_ROUTE) scripts/patch_reach.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

$(PATCH_REACH)/before_%.txt: $(PATCH_REACH)/nets.txt $(METAL_BASE)/12_final.odb $(PATCH_REACH_BEFORE)/report.json $(PATCH_REACH_INPUTS)
	@test -f $(PATCH_REACH_BEFORE)/parasitics/$(call uppercase,$*).spef || { echo "reach: no parasitics in $(PATCH_REACH_BEFORE)"; exit 1; }
	THREADS=$(METAL_THREADS) ODB=$(METAL_BASE)/12_final.odb SPEF=$(PATCH_REACH_BEFORE)/parasitics/$(call uppercase,$*).spef \
		SDC=constraints/cheddar_occ_func.sdc CORNER=$* NETS=$< OUT=$@ \
		$(PLACE_AND_ROUTE) scripts/patch_reach.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

uppercase = $(shell echo $(1) | tr a-z A-Z)

patch-reach: $(foreach side,before after,$(foreach corner,ss ff,$(PATCH_REACH)/$(side)_$(corner).txt)) scripts/patch_reach.py
	python3 scripts/patch_reach.py --before-ss $(PATCH_REACH)/before_ss.txt --before-ff $(PATCH_REACH)/before_ff.txt \
		--after-ss $(PATCH_REACH)/after_ss.txt --after-ff $(PATCH_REACH)/after_ff.txt --out $(PATCH_REACH)/reach.txt

# PICTURE
# The change's nets alone over the layout, drawn coarse and with few colours to stay small. The
# clusters' tie-low nets, which every free spare input is on, are left out. PATCH_PICTURE names
# the picture, release 3.2's runs/result_stall.png for one.
PATCH_PICTURE ?= $(PATCH_REACH)/patch_small.png

.PHONY: patch-picture
patch-picture: $(PATCH_PICTURE)

$(PATCH_PICTURE): $(METAL_LAYOUT)/12_final.def $(PATCH_REACH)/nets.txt scripts/patch_picture.tcl
	{ cat $(PATCH_REACH)/nets.txt; awk '$$1 == "net" { print $$2 }' $(METAL)/changes.txt; } | grep -v '_low$$' \
		| sort -u > $(PATCH_REACH)/picture_nets.txt
	DEF=$< NETS=$(PATCH_REACH)/picture_nets.txt PICTURE=$(PATCH_REACH)/patch.png RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/patch_picture.tcl > $(PATCH_REACH)/picture.log 2>&1
	magick $(PATCH_REACH)/patch.png -colors 32 PNG8:$@
