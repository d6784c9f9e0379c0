SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/kanpur_sf.toml
SIGNOFF_ECO1 := signoff/kanpur_sf_eco1.toml
SIGNOFF_SPARES := signoff/kanpur_sf_spares.toml
SIGNOFF_ECO2 := signoff/kanpur_sf_eco2.toml
SIGNOFF_FLAGS ?=

# views of every release; make views builds those of the flow folder alone,
# which the views check of each release's own checks reads
views-all: views eco-views spares-views eco2-views

.PHONY: views-all all ci bench bench-eco1 bench-eco2 early signoff signoff-1-0 signoff-eco1 signoff-spares signoff-eco2 clean mutant-proofs

all: place

# Release folders. The views and own checks of 1.1, 1.2 and 1.3 are built in
# a second make with FLOW_DIR on the release's folder, where the stages of
# every release are left out, so that such a make never takes another
# release's database for the 1.0 one.
ECO_DIR ?= build/eco
SPARE_DIR ?= build/spares
ECO2_DIR ?= build/eco2
RELEASE_FLOWS = $(ECO_DIR)/flow $(SPARE_DIR)/flow $(ECO2_DIR)/flow

include flow/flow.mk
include flow/views.mk
include flow/eco1.mk
include flow/spares.mk
include flow/eco2.mk
include tests/mask_list/mask_list.mk
include flow/eco2_gds.mk
include tests/log_clear/eco2.mk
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

# release 1.3 bench on its patched RTL copy
bench-eco2: eco2-src
	signoff run $(SIGNOFF_ECO2) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench_eco2

# mutant 92 changes no output: two equivalence proofs, each with a bad case
mutant-proofs:
	tclsh tests/mutant_proofs/prove.tcl

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/place.odb --out build/signoff/early

ci: bench bench-eco1 bench-eco2 four-state four-state-case place early floorplan-check floorplan-check-case

# whole sign-off from a clean checkout: 1.0, the 1.1 ECO, the 1.2 spares and
# the 1.3 metal-only change, each built to GDS from the one before, the
# command on each, then the project's own checks on each database. The
# sign-off of a release runs beside the build of the next: builds on
# FLOW_CPUS at FLOW_THREADS, sign-offs and own checks on SIGNOFF_CPUS with
# SIGNOFF_JOBS jobs. The own checks run even when the command fails, and
# every exit status is kept. Each sign-off's output goes to
# build/signoff/<release>.log.
SIGNOFF_CPUS ?= 0-6
SIGNOFF_JOBS ?= 7
SIGNOFF_PIN = taskset -c $(SIGNOFF_CPUS)
SIGNOFF_LOG = build/signoff

signoff:
	mkdir -p $(SIGNOFF_LOG)
	status=0; \
	$(MAKE) gds views || exit 1; \
	$(SIGNOFF_PIN) $(MAKE) signoff-1-0 > $(SIGNOFF_LOG)/release_1_0.log 2>&1 & first=$$!; \
	$(MAKE) eco-gds eco-views || status=1; \
	wait $$first || { status=1; tail -5 $(SIGNOFF_LOG)/release_1_0.log; }; \
	$(SIGNOFF_PIN) $(MAKE) signoff-eco1 > $(SIGNOFF_LOG)/release_1_1.log 2>&1 & second=$$!; \
	$(MAKE) spares-gds spares-views || status=1; \
	wait $$second || { status=1; tail -5 $(SIGNOFF_LOG)/release_1_1.log; }; \
	$(SIGNOFF_PIN) $(MAKE) signoff-spares > $(SIGNOFF_LOG)/release_1_2.log 2>&1 & third=$$!; \
	$(MAKE) eco2-gds eco2-views || status=1; \
	wait $$third || { status=1; tail -5 $(SIGNOFF_LOG)/release_1_2.log; }; \
	$(SIGNOFF_PIN) $(MAKE) signoff-eco2 > $(SIGNOFF_LOG)/release_1_3.log 2>&1 || { status=1; tail -5 $(SIGNOFF_LOG)/release_1_3.log; }; \
	grep -h '^SIGNOFF ' $(SIGNOFF_LOG)/release_1_*.log; \
	exit $$status

signoff-1-0:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kanpur_sf || status=$$?; \
	$(MAKE) -k insertion-delay insertion-delay-case macro-pins macro-pins-case scan-shift scan-shift-case four-state four-state-case \
	  electromigration electromigration-case clock-trunk clock-trunk-case views-case mutant-proofs || status=1; \
	exit $$status

# each configuration's design and files.synth are made first: the layout
# stages of 1.2 and 1.3 do not need them
signoff-eco1 signoff-spares: eco-src eco-synth
signoff-eco2: eco2-src eco2-synth

signoff-eco1:
	status=0; \
	signoff run $(SIGNOFF_ECO1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kanpur_sf_eco1 || status=$$?; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

signoff-spares:
	status=0; \
	signoff run $(SIGNOFF_SPARES) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kanpur_sf_spares || status=$$?; \
	$(MAKE) -k spares-checks || status=1; \
	exit $$status

signoff-eco2:
	status=0; \
	signoff run $(SIGNOFF_ECO2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kanpur_sf_eco2 || status=$$?; \
	$(MAKE) -k eco2-checks || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/scan build/four_state build/insertion build/macro_pins build/eco build/spares build/eco2
