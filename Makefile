SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/kanpur_sf.toml
SIGNOFF_FLAGS ?=

.PHONY: all ci bench early signoff signoff-status clean mutant-proofs

all: place

include flow/flow.mk
include flow/views.mk
include tests/log_clear/log_clear.mk
include tests/log_clear/errorlog.mk
include tests/four_state/four_state.mk
include tests/insertion.mk
include tests/macro_pins/macro_pins.mk
include tests/electromigration/electromigration.mk
include tests/clock_trunk/clock_trunk.mk
include tests/filter_reset/filter_reset.mk
-include model/model.mk

# bench on the RTL with coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# mutant 92 changes no output: two equivalence proofs, each with a bad case
mutant-proofs:
	tclsh tests/mutant_proofs/prove.tcl

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/place.odb --out build/signoff/early

ci: bench four-state four-state-case place early floorplan-check floorplan-check-case filter-reset filter-reset-case

# whole sign-off from a clean checkout
# The own checks run after the command, whose IR run the electromigration
# check reads, and also when it fails. The command's exit status is kept in
# build/signoff/kanpur_sf.status and judged beside the checks. The command
# has a line of its own, since make -n runs every line that calls make.
SIGNOFF_CPUS ?= 0-14
SIGNOFF_JOBS ?= 8
SIGNOFF_PIN = taskset -c $(SIGNOFF_CPUS)

# three at a time, as the errorlog runs, mutants and filter reset runs are
# Verilator builds on four threads each
SIGNOFF_CHECK_JOBS ?= 3
SIGNOFF_CHECKS = insertion-delay insertion-delay-case macro-pins macro-pins-case scan-shift scan-shift-case \
  four-state four-state-case electromigration electromigration-case clock-trunk clock-trunk-case views-case \
  mutant-proofs log-clear bit4-mutants bit4-mutants-case filter-reset filter-reset-case filter-reset-clear filter-reset-clear-case

signoff:
	$(MAKE) gds views
	mkdir -p build/signoff
	rm -f build/signoff/kanpur_sf.status
	$(SIGNOFF_PIN) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/kanpur_sf \
	  > build/signoff/kanpur_sf.log 2>&1; echo $$? > build/signoff/kanpur_sf.status
	grep -h '^SIGNOFF ' build/signoff/kanpur_sf.log || tail -5 build/signoff/kanpur_sf.log
	$(SIGNOFF_PIN) $(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) --output-sync=target $(SIGNOFF_CHECKS) signoff-status

signoff-status:
	echo "signoff run exit status $$(cat build/signoff/kanpur_sf.status)"
	test "$$(cat build/signoff/kanpur_sf.status)" = 0

clean:
	rm -rf build/flow build/signoff build/scan build/four_state build/insertion build/macro_pins build/log_clear build/filter_reset
