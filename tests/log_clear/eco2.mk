ECO2_LOG_CLEAR_DIR = $(ECO2_DIR)/log_clear
ECO2_MUTANT_DIR = $(ECO2_DIR)/mutants
ECO2_LOG_CLEAR = $(MAKE) --no-print-directory log-clear-probe
ECO2_RTL_NAMES = tests/log_clear/rtl_names.svh tests/log_clear/refused_names.svh
ECO2_SYNTH_NAMES = tests/log_clear/synth_names.svh tests/log_clear/refused_names.svh
ECO2_FLAT_NAMES = tests/log_clear/flat_names.svh tests/log_clear/refused_flat_names.svh

# the 1.3 netlist that must pass; the synthesized one with its names may stand in
ECO2_LOG_CLEAR_NETLIST ?= $(ECO2_LOG_CLEAR_DIR)/final_1_3.v
ECO2_LOG_CLEAR_NETLIST_NAMES ?= $(ECO2_FLAT_NAMES)

.PHONY: eco2-log-clear eco2-mutants eco2-mutants-case eco2-mutant-runs

ifeq ($(filter $(FLOW_DIR),$(RELEASE_FLOWS)),)

# final netlists without bond pads and other cells that carry no logic
$(ECO2_LOG_CLEAR_DIR)/final_1_3.v: $(ECO2_FLOW)/final.odb
$(ECO2_LOG_CLEAR_DIR)/final_1_2.v: $(SPARE_FLOW)/final.odb
$(ECO2_LOG_CLEAR_DIR)/final_%.v: tests/scan_shift/netlist.tcl
	mkdir -p $(@D)
	env SCAN_DB=$(filter %.odb,$^) SCAN_NETLIST=$@ openroad -exit -no_init $< > $(@:.v=.log) 2>&1 \
	  || (tail -30 $(@:.v=.log); exit 1)

# The errorlog run with the same-cycle probe passes on the 1.3 RTL and on the
# 1.3 final netlist. On the 1.2 final netlist bit 4 of LOG_STATUS reads 0
# after a refused clear, so the run must fail there.
eco2-log-clear: $(ECO2_DIR)/src/stamp $(ECO2_LOG_CLEAR_NETLIST) $(ECO2_LOG_CLEAR_DIR)/final_1_2.v
	$(ECO2_LOG_CLEAR) LOG_CLEAR_SRC=$(ECO2_DIR)/src LOG_CLEAR_DIR=$(ECO2_LOG_CLEAR_DIR)/rtl_1_3 LOG_CLEAR_NAMES="$(ECO2_RTL_NAMES)"
	$(ECO2_LOG_CLEAR) LOG_CLEAR_SRC=$(ECO2_DIR)/src LOG_CLEAR_DIR=$(ECO2_LOG_CLEAR_DIR)/netlist_1_3 LOG_CLEAR_DESIGN=$(ECO2_LOG_CLEAR_NETLIST) \
	  LOG_CLEAR_NAMES="$(ECO2_LOG_CLEAR_NETLIST_NAMES)"
	if $(ECO2_LOG_CLEAR) LOG_CLEAR_SRC=$(ECO2_DIR)/src LOG_CLEAR_DIR=$(ECO2_LOG_CLEAR_DIR)/final_1_2 LOG_CLEAR_DESIGN=$(ECO2_LOG_CLEAR_DIR)/final_1_2.v \
	  LOG_CLEAR_NAMES="$(ECO2_FLAT_NAMES)"; then \
	  echo "the errorlog run passed on the 1.2 final netlist"; exit 1; fi
	grep -m1 '^BENCH FAIL' $(ECO2_LOG_CLEAR_DIR)/final_1_2/errorlog.log
	grep -m1 ' ERROR ' $(ECO2_LOG_CLEAR_DIR)/final_1_2/errorlog.log
	echo "ECO2 LOG CLEAR PASS: passes on 1.3 ($(ECO2_LOG_CLEAR_NETLIST)), fails on 1.2"

# Mutants of clear_refused, each a sed on the 1.3 register block. The sed
# must change the file, the bench must fail on every mutant, and the copy
# without a mutant ("none") must pass. The copies build in parallel with -j.
ECO2_MUTANTS = never_set never_cleared out_of_compare read_zero read_inverted
ECO2_MUTANT_never_set = s/clear_refused <= !log_clear;/clear_refused <= 1'b0;/
ECO2_MUTANT_never_cleared = s/clear_refused <= !log_clear;/clear_refused <= clear_refused || !log_clear;/
ECO2_MUTANT_out_of_compare = s/11'd0, clear_refused, log_count/12'd0, log_count/
ECO2_MUTANT_read_zero = s/read_value\[4\] = clear_refused;/read_value[4] = 1'b0;/
ECO2_MUTANT_read_inverted = s/read_value\[4\] = clear_refused;/read_value[4] = !clear_refused;/

eco2-mutant-runs:

# each result holds "pass" or the run's first BENCH FAIL line
$(ECO2_MUTANT_DIR)/%.result: $(ECO2_DIR)/src/stamp eco2-mutant-runs
	rm -rf $(ECO2_MUTANT_DIR)/$* $@
	mkdir -p $(ECO2_MUTANT_DIR)
	cp -r $(ECO2_DIR)/src $(ECO2_MUTANT_DIR)/$*
	$(if $(ECO2_MUTANT_$*),sed -i "$(ECO2_MUTANT_$*)" $(ECO2_MUTANT_DIR)/$*/rtl/sf_regs.sv)
	$(if $(ECO2_MUTANT_$*),if cmp -s $(ECO2_DIR)/src/rtl/sf_regs.sv $(ECO2_MUTANT_DIR)/$*/rtl/sf_regs.sv; then \
	  echo "mutant $*: the sed changed nothing"; exit 1; fi)
	diff $(ECO2_DIR)/src/rtl/sf_regs.sv $(ECO2_MUTANT_DIR)/$*/rtl/sf_regs.sv | grep '^[<>]' || true
	if $(ECO2_LOG_CLEAR) LOG_CLEAR_SRC=$(ECO2_MUTANT_DIR)/$* LOG_CLEAR_DIR=$(ECO2_MUTANT_DIR)/$*/run \
	  LOG_CLEAR_NAMES="$(ECO2_RTL_NAMES)" > $(ECO2_MUTANT_DIR)/$*/run.log 2>&1; then \
	  echo pass > $@; \
	else \
	  grep -m1 '^BENCH FAIL' $(ECO2_MUTANT_DIR)/$*/run/errorlog.log > $@ || echo "failed without a BENCH FAIL line" > $@; \
	  grep -m1 ' ERROR ' $(ECO2_MUTANT_DIR)/$*/run/errorlog.log >> $@ || true; \
	fi

eco2-mutants: $(foreach m,none $(ECO2_MUTANTS),$(ECO2_MUTANT_DIR)/$(m).result)
	status=0; \
	if [ "$$(head -1 $(ECO2_MUTANT_DIR)/none.result)" = pass ]; then \
	  echo "none: pass"; \
	else \
	  echo "none: $$(cat $(ECO2_MUTANT_DIR)/none.result)"; status=1; \
	fi; \
	for mutant in $(ECO2_MUTANTS); do \
	  if grep -q '^BENCH FAIL' $(ECO2_MUTANT_DIR)/$$mutant.result; then \
	    echo "$$mutant caught: $$(head -1 $(ECO2_MUTANT_DIR)/$$mutant.result)"; \
	    sed -n 2p $(ECO2_MUTANT_DIR)/$$mutant.result; \
	  else \
	    echo "$$mutant survived: $$(head -1 $(ECO2_MUTANT_DIR)/$$mutant.result)"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "ECO2 MUTANTS FAIL"; exit 1; fi; \
	echo "ECO2 MUTANTS PASS: $(words $(ECO2_MUTANTS)) of $(words $(ECO2_MUTANTS)) caught, the copy without a mutant passes"

# bad case: a mutant that changes no output must make the check fail
eco2-mutants-case:
	if $(MAKE) --no-print-directory eco2-mutants ECO2_MUTANT_DIR=$(ECO2_MUTANT_DIR)/case ECO2_MUTANTS=equivalent \
	  ECO2_MUTANT_equivalent='s/clear_refused <= !log_clear;/clear_refused <= ~log_clear;/'; then \
	  echo "eco2-mutants passed with a mutant that changes nothing"; exit 1; fi
	echo "ECO2 MUTANTS CASE PASS: the check fails on a mutant that changes nothing"

endif
