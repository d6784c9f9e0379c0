SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/kanpur_sf.toml
SIGNOFF_FLAGS ?=

.PHONY: all ci bench early signoff clean mutant-proofs

all: place

include flow/flow.mk
include flow/views.mk
include tests/four_state/four_state.mk
include tests/insertion.mk
include tests/macro_pins/macro_pins.mk
include tests/electromigration/electromigration.mk
include tests/clock_trunk/clock_trunk.mk
-include model/model.mk

# bench on the frozen RTL with coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# mutant 92 changes no output: two equivalence proofs, each with a bad case
mutant-proofs:
	tclsh tests/mutant_proofs/prove.tcl

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/place.odb --out build/signoff/early

ci: bench four-state four-state-case place early floorplan-check floorplan-check-case

# whole sign-off from a clean checkout: layout to GDS, the command, then the project's own checks
# the own checks run even when the command fails, and its exit status is kept
signoff: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/kanpur_sf || status=$$?; \
	$(MAKE) -k insertion-delay insertion-delay-case macro-pins macro-pins-case scan-shift scan-shift-case four-state four-state-case \
	  electromigration electromigration-case clock-trunk clock-trunk-case views-case mutant-proofs || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/scan build/four_state build/insertion build/macro_pins
