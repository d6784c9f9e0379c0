ERRORLOG_DIR ?= build/log_clear
ERRORLOG_DB ?= $(FLOW_DIR)/final.odb
ERRORLOG_PROBE = $(MAKE) --no-print-directory log-clear-probe
ERRORLOG_RTL_NAMES = tests/log_clear/rtl_names.svh tests/log_clear/refused_names.svh
ERRORLOG_FLAT_NAMES = tests/log_clear/flat_names.svh tests/log_clear/refused_flat_names.svh

.PHONY: log-clear log-clear-rtl log-clear-netlist log-clear-without-1-3 log-clear-without-1-1
.PHONY: bit4-mutants bit4-mutants-case bit4-mutant-runs

# The errorlog run with the same-cycle probe passes on the RTL and on the
# final netlist. It must end in BENCH FAIL on copies of the RTL with the 1.3
# change, and with the 1.3 and 1.1 changes, taken out of the register block.
log-clear: log-clear-rtl log-clear-netlist log-clear-without-1-3 log-clear-without-1-1
	echo "LOG CLEAR CHECK PASS: passes on rtl/ and the final netlist, fails without the 1.3 change and without both"

log-clear-rtl:
	$(ERRORLOG_PROBE) LOG_CLEAR_RTL=rtl LOG_CLEAR_TB=tb LOG_CLEAR_DIR=$(ERRORLOG_DIR)/rtl LOG_CLEAR_NAMES="$(ERRORLOG_RTL_NAMES)"

# final netlist without bond pads and other cells that carry no logic
$(ERRORLOG_DIR)/final.v: $(ERRORLOG_DB) tests/scan_shift/netlist.tcl
	mkdir -p $(@D)
	env SCAN_DB=$(ERRORLOG_DB) SCAN_NETLIST=$@ openroad -exit -no_init tests/scan_shift/netlist.tcl > $(@:.v=.log) 2>&1 \
	  || (tail -30 $(@:.v=.log); rm -f $@; exit 1)

log-clear-netlist: $(ERRORLOG_DIR)/final.v
	$(ERRORLOG_PROBE) LOG_CLEAR_TB=tb LOG_CLEAR_DIR=$(ERRORLOG_DIR)/netlist LOG_CLEAR_DESIGN=$< \
	  LOG_CLEAR_NAMES="$(ERRORLOG_FLAT_NAMES)"

# A copy of rtl/ in $(1) loses the rtl/sf_regs.sv part of each patch of $(2),
# in turn. Each part must come off exactly, without offset or fuzz.
define errorlog_without
rm -rf $(ERRORLOG_DIR)/$(1)
mkdir -p $(ERRORLOG_DIR)/$(1)
cp -r rtl $(ERRORLOG_DIR)/$(1)/rtl
for patch in $(2); do \
  part=$(ERRORLOG_DIR)/$(1)/$$(basename $$patch .patch)_sf_regs.patch; \
  awk '/^diff / {keep = ($$NF == "b/rtl/sf_regs.sv")} keep' $$patch > $$part; \
  grep -q '^@@' $$part || { echo "$$patch holds no change of rtl/sf_regs.sv"; exit 1; }; \
  patch -R -f -F 0 -p1 --no-backup-if-mismatch -d $(ERRORLOG_DIR)/$(1) < $$part > $$part.log 2>&1 \
    && ! grep -q 'offset\|fuzz' $$part.log \
    || { cat $$part.log; echo "the rtl/sf_regs.sv part of $$patch does not come off rtl/ cleanly"; exit 1; }; \
done
$(ERRORLOG_PROBE) LOG_CLEAR_RTL=$(ERRORLOG_DIR)/$(1)/rtl LOG_CLEAR_TB=tb LOG_CLEAR_DIR=$(ERRORLOG_DIR)/$(1) \
  LOG_CLEAR_NAMES="$(ERRORLOG_RTL_NAMES)" || true
grep -m1 '^BENCH FAIL' $(ERRORLOG_DIR)/$(1)/errorlog.log \
  || { echo "the errorlog run $(3) did not end in BENCH FAIL"; exit 1; }
endef

log-clear-without-1-3:
	$(call errorlog_without,without_1_3,eco/release_1_3.patch,without the 1.3 change)

log-clear-without-1-1:
	$(call errorlog_without,without_1_1,eco/release_1_3.patch eco/release_1_1.patch,without the 1.3 and 1.1 changes)

# Mutants of clear_refused, each a sed on a copy of the register block. The
# sed must change the file, the bench must fail on every mutant, and the copy
# without a mutant ("none") must pass. The copies build in parallel with -j.
ERRORLOG_MUTANT_DIR ?= $(ERRORLOG_DIR)/mutants
BIT4_MUTANTS = never_set never_cleared out_of_compare read_zero read_inverted
BIT4_MUTANT_never_set = s/clear_refused <= !log_clear;/clear_refused <= 1'b0;/
BIT4_MUTANT_never_cleared = s/clear_refused <= !log_clear;/clear_refused <= clear_refused || !log_clear;/
BIT4_MUTANT_out_of_compare = s/11'd0, clear_refused, log_count/12'd0, log_count/
BIT4_MUTANT_read_zero = s/read_value\[4\] = clear_refused;/read_value[4] = 1'b0;/
BIT4_MUTANT_read_inverted = s/read_value\[4\] = clear_refused;/read_value[4] = !clear_refused;/

bit4-mutant-runs:

# each result holds "pass" or the run's first BENCH FAIL line
$(ERRORLOG_MUTANT_DIR)/%.result: bit4-mutant-runs
	rm -rf $(ERRORLOG_MUTANT_DIR)/$* $@
	mkdir -p $(ERRORLOG_MUTANT_DIR)/$*
	cp -r rtl tb $(ERRORLOG_MUTANT_DIR)/$*/
	$(if $(BIT4_MUTANT_$*),sed -i "$(BIT4_MUTANT_$*)" $(ERRORLOG_MUTANT_DIR)/$*/rtl/sf_regs.sv)
	$(if $(BIT4_MUTANT_$*),if cmp -s rtl/sf_regs.sv $(ERRORLOG_MUTANT_DIR)/$*/rtl/sf_regs.sv; then \
	  echo "mutant $*: the sed changed nothing"; exit 1; fi)
	diff rtl/sf_regs.sv $(ERRORLOG_MUTANT_DIR)/$*/rtl/sf_regs.sv | grep '^[<>]' || true
	if $(ERRORLOG_PROBE) LOG_CLEAR_RTL=$(ERRORLOG_MUTANT_DIR)/$*/rtl LOG_CLEAR_TB=$(ERRORLOG_MUTANT_DIR)/$*/tb \
	  LOG_CLEAR_DIR=$(ERRORLOG_MUTANT_DIR)/$*/run LOG_CLEAR_NAMES="$(ERRORLOG_RTL_NAMES)" \
	  > $(ERRORLOG_MUTANT_DIR)/$*/run.log 2>&1; then \
	  echo pass > $@; \
	else \
	  grep -m1 '^BENCH FAIL' $(ERRORLOG_MUTANT_DIR)/$*/run/errorlog.log > $@ || echo "failed without a BENCH FAIL line" > $@; \
	  grep -m1 ' ERROR ' $(ERRORLOG_MUTANT_DIR)/$*/run/errorlog.log >> $@ || true; \
	fi

bit4-mutants: $(foreach m,none $(BIT4_MUTANTS),$(ERRORLOG_MUTANT_DIR)/$(m).result)
	status=0; \
	if [ "$$(head -1 $(ERRORLOG_MUTANT_DIR)/none.result)" = pass ]; then \
	  echo "none: pass"; \
	else \
	  echo "none: $$(cat $(ERRORLOG_MUTANT_DIR)/none.result)"; status=1; \
	fi; \
	for mutant in $(BIT4_MUTANTS); do \
	  if grep -q '^BENCH FAIL' $(ERRORLOG_MUTANT_DIR)/$$mutant.result; then \
	    echo "$$mutant caught: $$(head -1 $(ERRORLOG_MUTANT_DIR)/$$mutant.result)"; \
	    sed -n 2p $(ERRORLOG_MUTANT_DIR)/$$mutant.result; \
	  else \
	    echo "$$mutant survived: $$(head -1 $(ERRORLOG_MUTANT_DIR)/$$mutant.result)"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "BIT4 MUTANTS FAIL"; exit 1; fi; \
	echo "BIT4 MUTANTS PASS: $(words $(BIT4_MUTANTS)) of $(words $(BIT4_MUTANTS)) caught, the copy without a mutant passes"

# A mutant that changes no output must make the check fail, and for that
# reason alone: it survives while the copy without a mutant passes.
bit4-mutants-case:
	$(MAKE) --no-print-directory bit4-mutants ERRORLOG_MUTANT_DIR=$(ERRORLOG_MUTANT_DIR)/case BIT4_MUTANTS=equivalent \
	  BIT4_MUTANT_equivalent='s/clear_refused <= !log_clear;/clear_refused <= ~log_clear;/' || true
	if [ "$$(cat $(ERRORLOG_MUTANT_DIR)/case/none.result)" != pass ] \
	  || [ "$$(cat $(ERRORLOG_MUTANT_DIR)/case/equivalent.result)" != pass ]; then \
	  echo "bit4-mutants did not fail on the survivor alone"; exit 1; fi
	echo "BIT4 MUTANTS CASE PASS: the check fails on a mutant that changes nothing"
