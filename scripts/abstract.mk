# ABSTRACT AGAINST RELEASE 1.1
# A grade of the block must drop in where release 1.1 sits, so its abstract keeps release 1.1's
# size and every pin shape, supplies included, as flow/abstract_pins.txt lists them. LEF names
# the abstract to check, the views' own unless given.
LEF ?= build/views/cheddar_occ.lef
ABSTRACT_TABLE := flow/abstract_pins.txt
ABSTRACT_CHECK := python3 scripts/abstract_pins.py compare --table $(ABSTRACT_TABLE)

.PHONY: check-abstract abstract-table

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
