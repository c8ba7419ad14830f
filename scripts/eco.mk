# Checks of the leakage ECO against the routed release: slack at every endpoint, leakage by
# threshold voltage, and the placement drawn by threshold voltage. Any two layouts can be
# compared by naming their folders, and no target starts a stage of the flow.
RELEASE_DIR ?= build/pnr
RELEASE_ODB ?= $(RELEASE_DIR)/12_final.odb
RELEASE_SPEF ?= $(RELEASE_DIR)/11_eco.spef
RELEASE_DEF ?= $(RELEASE_DIR)/12_final.def
ECO_DIR ?= build/eco
ECO_ODB ?= $(ECO_DIR)/12_final.odb
ECO_SPEF ?= $(ECO_DIR)/12_final.spef
ECO_DEF ?= $(ECO_DIR)/12_final.def

ECO_CHECKS := build/eco_checks
ECO_CASES := tests/cases/eco
ECO_THREADS ?= 2
ECO_SETTINGS := eco/settings.tcl
ENDPOINT_SESSIONS := func_ss func_ff shift_ss shift_ff
ENDPOINT_INPUTS := scripts/endpoint_slack.tcl scripts/eco_layout.tcl flow/settings.tcl \
	constraints/cheddar_occ_func.sdc constraints/cheddar_occ_shift.sdc
LEAKAGE_INPUTS := scripts/leakage.tcl scripts/eco_layout.tcl flow/settings.tcl constraints/cheddar_occ_func.sdc

.PHONY: compare-endpoints compare-endpoints-signoff compare-endpoints-bad leakage leakage-bad vt-picture

# SESSIONS OF ONE LAYOUT
# Arguments: the layout's name, database and SPEF. A layout's sessions run again only when the
# name or content of its database or SPEF changes. One timer session for each mode and corner:
# setup at SS, hold at FF, as sign-off times them.
define eco_layout
$(ECO_CHECKS)/$(1)/database.stamp: FORCE
	@test -f $(2) || { echo "$(1): database $(2) is missing"; exit 1; }
	$$(call stamp,$$@,$(2),$(2))

$(ECO_CHECKS)/$(1)/parasitics.stamp: FORCE
	@test -f $(3) || { echo "$(1): parasitics $(3) are missing"; exit 1; }
	$$(call stamp,$$@,$(3),$(3))

$(ECO_CHECKS)/$(1)/endpoints/%.txt: $(ECO_CHECKS)/$(1)/database.stamp $(ECO_CHECKS)/$(1)/parasitics.stamp $(ENDPOINT_INPUTS)
	@mkdir -p $$(dir $$@)
	THREADS=$(ECO_THREADS) ODB=$(2) SPEF=$(3) SDC=constraints/cheddar_occ_$$(firstword $$(subst _, ,$$*)).sdc \
		CORNER=$$(lastword $$(subst _, ,$$*)) OUT=$$@ $$(PLACE_AND_ROUTE) scripts/endpoint_slack.tcl \
		> $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }

$(ECO_CHECKS)/$(1)/leakage/%.txt: $(ECO_CHECKS)/$(1)/database.stamp $(LEAKAGE_INPUTS)
	@mkdir -p $$(dir $$@)
	THREADS=$(ECO_THREADS) ODB=$(2) SDC=constraints/cheddar_occ_func.sdc CORNER=$$* OUT=$$@ \
		$$(PLACE_AND_ROUTE) scripts/leakage.tcl > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }
endef

endpoint_lists = $(foreach session,$(ENDPOINT_SESSIONS),$(ECO_CHECKS)/$(1)/endpoints/$(session).txt)
leakage_lists = $(foreach corner,tt ss,$(ECO_CHECKS)/$(1)/leakage/$(corner).txt)

$(eval $(call eco_layout,release,$(RELEASE_ODB),$(RELEASE_SPEF)))
$(eval $(call eco_layout,eco,$(ECO_ODB),$(ECO_SPEF)))
$(eval $(call eco_layout,eco_125,build/eco_125/12_final.odb,build/eco_125/12_final.spef))

# ENDPOINT COMPARISON
# Every endpoint of the ECO must keep its release slack, or the guard where the release had more.
COMPARE_ENDPOINTS = python3 scripts/compare_endpoints.py --release $(ECO_CHECKS)/release/endpoints \
	--settings $(ECO_SETTINGS) --eco

compare-endpoints: $(call endpoint_lists,release) $(call endpoint_lists,eco)
	$(call check_run,$(COMPARE_ENDPOINTS) $(ECO_CHECKS)/eco/endpoints,compare_endpoints)

# The same targets held against sign-off's own timing of both layouts, since its extraction
# differs from the layout tool's: the whole run of the hand-off layout, and the slack-only run of
# the routed layout before the recovery that make signoff makes.
SIGNOFF_RELEASE_RUN ?= build/signoff/cheddar_occ_1250-routed
SIGNOFF_ECO_RUN ?= build/signoff/cheddar_occ_1250

compare-endpoints-signoff:
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/signoff_endpoints.py --run $(SIGNOFF_RELEASE_RUN) --out $(ECO_CHECKS)/signoff/release
	python3 scripts/signoff_endpoints.py --run $(SIGNOFF_ECO_RUN) --out $(ECO_CHECKS)/signoff/eco
	$(call check_run,python3 scripts/compare_endpoints.py --release $(ECO_CHECKS)/signoff/release \
		--settings $(ECO_SETTINGS) --eco $(ECO_CHECKS)/signoff/eco,compare_endpoints_signoff)

# LEAKAGE BY THRESHOLD VOLTAGE
LEAKAGE = python3 scripts/leakage.py --release $(ECO_CHECKS)/release/leakage --eco

leakage: $(call leakage_lists,release) $(call leakage_lists,eco)
	$(call check_run,$(LEAKAGE) $(ECO_CHECKS)/eco/leakage,leakage)

# The hand-off recovery, which keeps 160 ps on the patch classes, against the trial that keeps
# 125 ps, and each endpoint class's room in the trial.
.PHONY: room-cost room-cost-tables
room-cost: build/eco_125/12_final.odb
	$(MAKE) -j2 room-cost-tables

room-cost-tables: $(call leakage_lists,eco_125) $(call leakage_lists,eco)
	@mkdir -p $(ECO_CHECKS)
	@echo "leakage, before: the trial at 125 ps (build/eco_125), after: the hand-off layout at 160 ps"
	python3 scripts/leakage.py --release $(ECO_CHECKS)/eco_125/leakage --eco $(ECO_CHECKS)/eco/leakage \
		> $(ECO_CHECKS)/room_cost.log 2>&1; \
		status=$$?; cat $(ECO_CHECKS)/room_cost.log; exit $$status
	$(MAKE) -j1 patch-room PATCH_LAYOUT=build/eco_125

# BAD INPUTS
# The release with one cell of its worst functional setup path at SS swapped to RVT, timed on the
# release SPEF, since no wire changes. And the release with one inverter swapped to a master that
# no Liberty file read describes.
ECO_BAD := $(ECO_CHECKS)/cases

$(ECO_BAD)/rvt_on_worst_path/12_final.odb: $(ECO_CHECKS)/release/database.stamp $(ECO_CHECKS)/release/parasitics.stamp \
		$(ECO_CASES)/rvt_on_worst_path.tcl scripts/eco_layout.tcl constraints/cheddar_occ_func.sdc
	@mkdir -p $(dir $@)
	THREADS=$(ECO_THREADS) ODB=$(RELEASE_ODB) SPEF=$(RELEASE_SPEF) SDC=constraints/cheddar_occ_func.sdc CORNER=ss \
		OUT=$@ $(PLACE_AND_ROUTE) $(ECO_CASES)/rvt_on_worst_path.tcl > $(@:.odb=.log) 2>&1 \
		|| { tail -20 $(@:.odb=.log); exit 1; }
	grep '^swapped' $(@:.odb=.log)

$(ECO_BAD)/rvt_on_worst_path/12_final.spef: $(ECO_CHECKS)/release/parasitics.stamp
	@mkdir -p $(dir $@)
	cp $(RELEASE_SPEF) $@

$(ECO_BAD)/unlinked_cell/12_final.odb: $(ECO_CHECKS)/release/database.stamp $(ECO_CASES)/unlinked_cell.tcl scripts/eco_layout.tcl
	@mkdir -p $(dir $@)
	THREADS=$(ECO_THREADS) ODB=$(RELEASE_ODB) CORNER=tt OUT=$@ $(PLACE_AND_ROUTE) $(ECO_CASES)/unlinked_cell.tcl \
		> $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	grep '^swapped' $(@:.odb=.log)

$(eval $(call eco_layout,rvt_on_worst_path,$(ECO_BAD)/rvt_on_worst_path/12_final.odb,$(ECO_BAD)/rvt_on_worst_path/12_final.spef))
$(eval $(call eco_layout,unlinked_cell,$(ECO_BAD)/unlinked_cell/12_final.odb,$(RELEASE_SPEF)))

$(ECO_CHECKS)/rvt_on_worst_path/database.stamp: $(ECO_BAD)/rvt_on_worst_path/12_final.odb
$(ECO_CHECKS)/rvt_on_worst_path/parasitics.stamp: $(ECO_BAD)/rvt_on_worst_path/12_final.spef
$(ECO_CHECKS)/unlinked_cell/database.stamp: $(ECO_BAD)/unlinked_cell/12_final.odb

compare-endpoints-bad: $(call endpoint_lists,release) $(call endpoint_lists,rvt_on_worst_path)
	@mkdir -p $(CHECK_BAD)
	$(call check_bad,$(COMPARE_ENDPOINTS) $(ECO_CHECKS)/rvt_on_worst_path/endpoints,compare_endpoints,FAULT func setup at SS:)

leakage-bad: $(call leakage_lists,release) $(call leakage_lists,unlinked_cell)
	@mkdir -p $(CHECK_BAD)
	$(call check_bad,$(LEAKAGE) $(ECO_CHECKS)/unlinked_cell/leakage,leakage,has no Liberty cell)

# PLACEMENT BY THRESHOLD VOLTAGE
# Drawn from a layout's DEF into runs/, where the pictures are kept. VT_LAYOUTS names the layouts
# to draw, so the release can be drawn before the ECO exists.
VT_LAYOUTS ?= release eco
VT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef)

define vt_picture
runs/vt_$(1).png: FORCE
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/vt_picture.py --def $(2) --lef $(VT_LEFS) --title '$(3)' --out $(ECO_CHECKS)/vt_$(1).mvg
	magick mvg:$(ECO_CHECKS)/vt_$(1).mvg -define png:exclude-chunks=date,time PNG8:$$@
endef

$(eval $(call vt_picture,release,$(RELEASE_DEF),release layout $(RELEASE_DEF) by threshold voltage))
$(eval $(call vt_picture,eco,$(ECO_DEF),ECO layout $(ECO_DEF) by threshold voltage))

vt-picture: $(foreach layout,$(VT_LAYOUTS),runs/vt_$(layout).png)

# PATCH ROOM
# Each endpoint class's share of the functional endpoints that have the patch allowance of setup
# slack at SS, for the routed layout in PATCH_LAYOUT. The layout's SPEF is the recovery's own or,
# before the recovery, the routed flow's.
PATCH_LAYOUT ?= $(ECO_DIR)
PATCH_ODB ?= $(PATCH_LAYOUT)/12_final.odb
PATCH_SPEF ?= $(firstword $(wildcard $(PATCH_LAYOUT)/12_final.spef $(PATCH_LAYOUT)/11_eco.spef))
PATCH_ROOM := build/patch_room
PATCH_REPORT = $(PATCH_ROOM)/$(notdir $(PATCH_LAYOUT)).txt
patch_room_run = THREADS=$(ECO_THREADS) ODB=$(PATCH_ODB) SPEF=$(PATCH_SPEF) SDC=$(1) CORNER=ss OUT=$(2) \
	$(PLACE_AND_ROUTE) scripts/patch_room.tcl > $(2:.txt=.log) 2>&1

.PHONY: patch-room patch-room-bad

patch-room:
	@mkdir -p $(PATCH_ROOM)
	@test -f $(PATCH_ODB) || { echo "patch room: database $(PATCH_ODB) is missing"; exit 1; }
	@test -n "$(PATCH_SPEF)" || { echo "patch room: no SPEF in $(PATCH_LAYOUT)"; exit 1; }
	$(call patch_room_run,constraints/cheddar_occ_func.sdc,$(PATCH_REPORT)) || { tail -20 $(PATCH_REPORT:.txt=.log); exit 1; }
	@cat $(PATCH_REPORT)

# Constraints without a clock leave no endpoint timed, and the report must fail on them.
patch-room-bad:
	@mkdir -p $(PATCH_ROOM)/bad
	@test -f $(PATCH_ODB) || { echo "patch room: database $(PATCH_ODB) is missing"; exit 1; }
	@: > $(PATCH_ROOM)/bad/no_clock.sdc
	@$(call patch_room_run,$(PATCH_ROOM)/bad/no_clock.sdc,$(PATCH_ROOM)/bad/no_clock.txt); status=$$?; \
	tail -n 1 $(PATCH_ROOM)/bad/no_clock.log; \
	if [ $$status -ne 0 ] && grep -q 'no functional endpoint has a setup slack' $(PATCH_ROOM)/bad/no_clock.log; \
	then echo "bad input patch_room: failed as it should"; else echo "bad input patch_room: did not fail"; exit 1; fi
