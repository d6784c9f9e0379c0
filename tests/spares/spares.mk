SPARE_FLOW ?= build/spares/flow
SPARE_LIST_FILE ?= doc/spares.csv
SPARE_OPENROAD = openroad -exit -no_init

.PHONY: spare-list spare-check spare-check-case

# list of every spare cell, a hand-off view
spare-list: $(SPARE_FLOW)/final.odb
	env SPARE_DB=$< SPARE_LIST=$(SPARE_LIST_FILE) $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)) \
	  $(SPARE_OPENROAD) flow/spare_list.tcl

# spare groups, places, cover, ties and open outputs against the list
spare-check: $(SPARE_FLOW)/final.odb $(SPARE_LIST_FILE)
	env FLOOR_CHECK_DB=$< FLOOR_CHECK_SPARES=$(SPARE_LIST_FILE) $(SPARE_OPENROAD) tests/floorplan_check.tcl

# The case script spoils a copy of the database, and the check on that copy
# must fail with the rules that the case is about among its failures.
define spare_case
env SPARE_DB=$(SPARE_FLOW)/final.odb SPARE_SPOILED=$(SPARE_FLOW)/$(1).odb $(SPARE_OPENROAD) tests/cases/$(1).tcl \
  > $(SPARE_FLOW)/logs/$(1).log 2>&1 || { tail -30 $(SPARE_FLOW)/logs/$(1).log; exit 1; }; \
  if env FLOOR_CHECK_DB=$(SPARE_FLOW)/$(1).odb FLOOR_CHECK_SPARES=$(SPARE_LIST_FILE) $(SPARE_OPENROAD) tests/floorplan_check.tcl \
  > $(SPARE_FLOW)/logs/$(1)_check.log 2>&1; then echo "the spare check passed the case $(1)"; exit 1; fi; \
  for rule in $(2); do grep -q "^FAIL $$rule:" $(SPARE_FLOW)/logs/$(1)_check.log \
  || { echo "the case $(1) did not fail $$rule"; exit 1; }; done; \
  grep '^FAIL' $(SPARE_FLOW)/logs/$(1)_check.log
endef

spare-check-case: $(SPARE_FLOW)/final.odb $(SPARE_LIST_FILE)
	mkdir -p $(SPARE_FLOW)/logs
	$(call spare_case,spare_keepout,spare_places)
	$(call spare_case,spare_used_unmarked,spare_inputs spare_outputs)
	$(call spare_case,spare_missing_group,spare_list spare_cover)
