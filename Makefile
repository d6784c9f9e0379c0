SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/kanpur_sf.toml
SIGNOFF_ECO1 := signoff/kanpur_sf_eco1.toml
SIGNOFF_SPARES := signoff/kanpur_sf_spares.toml
SIGNOFF_FLAGS ?=

.PHONY: all ci bench bench-eco1 early signoff signoff-1-0 signoff-eco1 signoff-spares clean mutant-proofs

all: place

include flow/flow.mk
include flow/views.mk
include flow/eco1.mk
include flow/spares.mk
include tests/spares/spares.mk
include tests/log_clear/log_clear.mk
include tests/four_state/four_state.mk
include tests/insertion.mk
include tests/macro_pins/macro_pins.mk
include tests/electromigration/electromigration.mk
include tests/clock_trunk/clock_trunk.mk
-include model/model.mk

# bench on the frozen RTL with coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# release 1.1 bench on the patched RTL copy
bench-eco1: eco-src
	signoff run $(SIGNOFF_ECO1) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench_eco1

# mutant 92 changes no output: two equivalence proofs, each with a bad case
mutant-proofs:
	tclsh tests/mutant_proofs/prove.tcl

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/place.odb --out build/signoff/early

ci: bench bench-eco1 four-state four-state-case place early floorplan-check floorplan-check-case

# whole sign-off from a clean checkout: 1.0, the 1.1 ECO and the 1.2 spares to
# GDS, the command on each, then the project's own checks on each database
# the own checks run even when the command fails, and its exit status is kept
signoff: gds views eco-gds eco-views spares-gds spares-views
	status=0; \
	$(MAKE) signoff-1-0 || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) signoff-spares || status=1; \
	exit $$status

signoff-1-0:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/kanpur_sf || status=$$?; \
	$(MAKE) -k insertion-delay insertion-delay-case macro-pins macro-pins-case scan-shift scan-shift-case four-state four-state-case \
	  electromigration electromigration-case clock-trunk clock-trunk-case views-case mutant-proofs || status=1; \
	exit $$status

signoff-eco1:
	status=0; \
	signoff run $(SIGNOFF_ECO1) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/kanpur_sf_eco1 || status=$$?; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

signoff-spares:
	status=0; \
	signoff run $(SIGNOFF_SPARES) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/kanpur_sf_spares || status=$$?; \
	$(MAKE) -k spares-checks || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/scan build/four_state build/insertion build/macro_pins build/eco build/spares
