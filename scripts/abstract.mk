# ABSTRACT AGAINST RELEASE 1.1
# A grade of the block must drop in where release 1.1 sits, so its abstract keeps release 1.1's
# size and every pin shape, supplies included, as flow/abstract_pins.txt lists them. LEF names
# the abstract to check, the views' own unless given.
VIEWS ?= build/views
LEF ?= $(VIEWS)/cheddar_occ.lef
ABSTRACT_TABLE := flow/abstract_pins.txt
ABSTRACT_CHECK := python3 scripts/abstract_pins.py compare --table $(ABSTRACT_TABLE)
ABSTRACT_BAD := $(CHECK_BAD)/abstract
ABSTRACT_CASES := tests/cases/abstract

.PHONY: check-abstract check-abstract-bad abstract-table

check-abstract: $(LEF) $(ABSTRACT_TABLE)
	$(call check_run,$(ABSTRACT_CHECK) $(LEF),abstract)

# The table was written from release 1.1's own abstract, which make views built on a clean clone
# of commit 309d02b:
#   make abstract-table LEF=<clone>/build/views/cheddar_occ.lef SOURCE="release 1.1's LEF abstract, commit 309d02b"
# The table is the reference for a grade's pins, so it is written only from the abstract of a
# named release.
abstract-table:
	@test -n "$(SOURCE)" || { echo "abstract-table: SOURCE must say which release the LEF is of"; exit 1; }
	python3 scripts/abstract_pins.py table $(LEF) --source "$(SOURCE)" > $(ABSTRACT_TABLE).new \
		|| { rm -f $(ABSTRACT_TABLE).new; exit 1; }
	mv $(ABSTRACT_TABLE).new $(ABSTRACT_TABLE)

# BAD INPUTS
# Each comes from the good abstract with one fault, and the comparison must fail on that fault
# alone, with the reason given. A missing abstract must fail too.
define abstract_bad
@$(ABSTRACT_CHECK) $(1) > $(ABSTRACT_BAD)/$(2).log 2>&1; status=$$?; cat $(ABSTRACT_BAD)/$(2).log; \
	if [ $$status -ne 0 ] && [ "$$(grep -c '^FAULT' $(ABSTRACT_BAD)/$(2).log)" = 1 ] \
		&& tail -n 1 $(ABSTRACT_BAD)/$(2).log | grep -q -F 'CHECK FAIL abstract: $(3)'; \
	then echo "bad input $(2): failed as it should"; else echo "bad input $(2): did not fail with '$(3)' alone"; exit 1; fi
endef

check-abstract-bad: $(LEF) $(ABSTRACT_TABLE)
	@mkdir -p $(ABSTRACT_BAD)
	python3 $(ABSTRACT_CASES)/broken_abstract.py --lef $(LEF) --move-pin fill_valid 0.048 0 --out $(ABSTRACT_BAD)/moved_pin.lef
	$(call abstract_bad,$(ABSTRACT_BAD)/moved_pin.lef,moved_pin,pin fill_valid moved 0.048 um east on M5)
	python3 $(ABSTRACT_CASES)/broken_abstract.py --lef $(LEF) --size 166.05 128.79 --out $(ABSTRACT_BAD)/wider.lef
	$(call abstract_bad,$(ABSTRACT_BAD)/wider.lef,wider,size 166.05 x 128.79 um in the LEF)
	python3 $(ABSTRACT_CASES)/broken_abstract.py --lef $(LEF) --layer res_valid M5 --out $(ABSTRACT_BAD)/other_layer.lef
	$(call abstract_bad,$(ABSTRACT_BAD)/other_layer.lef,other_layer,pin res_valid is on M5 in the LEF but on M4 in the table)
	python3 $(ABSTRACT_CASES)/broken_abstract.py --lef $(LEF) --drop-pin 'scan_out[7]' --out $(ABSTRACT_BAD)/dropped_pin.lef
	$(call abstract_bad,$(ABSTRACT_BAD)/dropped_pin.lef,dropped_pin,pin scan_out[7] is in the table but not in the LEF)
	@rm -f $(ABSTRACT_BAD)/missing.lef
	$(call abstract_bad,$(ABSTRACT_BAD)/missing.lef,missing,LEF abstract $(ABSTRACT_BAD)/missing.lef is missing)
