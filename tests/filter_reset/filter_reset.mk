FILTER_RESET_DIR ?= build/filter_reset
FILTER_RESET_NAMES ?= tests/filter_reset/rtl_names.svh
FILTER_RESET_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FILTER_RESET_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
FILTER_RESET_CASE_FILE = rtl/sf_core.sv
FILTER_RESET_CASE_RTL = $(FILTER_RESET_DIR)/case/rtl

.PHONY: filter-reset filter-reset-case

# The filterreset run of the testbench with the probe as a second top-level
# module, on the RTL files $(1), in the folder $(2). The cell and SRAM models
# are those of the errorlog run, read as libraries so that unused cells add no
# top-level modules.
define filter_reset_run
	mkdir -p $(2)
	env time -f 'build %e s' verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTITOP -Wno-TIMESCALEMOD -DFUNCTIONAL --prefix Vbench --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(2)/obj -o bench $(addprefix -v ,$(LOG_CLEAR_MODELS)) \
	  $(1) $(FILTER_RESET_BENCH) $(FILTER_RESET_NAMES) tests/filter_reset/filter_reset_probe.sv \
	  > $(2)/build.log 2>&1 || (tail -30 $(2)/build.log; echo "FILTER RESET FAIL: build"; exit 1)
	tail -1 $(2)/build.log
	status=0; \
	env time -f 'run %e s' $(2)/obj/bench +test=filterreset +period_ns=7.5 > $(2)/filterreset.log 2>&1 \
	  || status=$$?; \
	echo $$status > $(2)/status; \
	grep -v '^-' $(2)/filterreset.log | grep -v '^filter reset at' | tail -30
endef

# pass when the run and the probe pass
filter-reset: $(LOG_CLEAR_DIR)/cells.v
	$(call filter_reset_run,$(FILTER_RESET_RTL),$(FILTER_RESET_DIR)/rtl)
	log=$(FILTER_RESET_DIR)/rtl/filterreset.log; \
	if [ "$$(cat $(FILTER_RESET_DIR)/rtl/status)" = 0 ] && grep -q '^BENCH PASS' $$log \
	  && ! grep -q '^BENCH FAIL' $$log && grep -q '^FILTER RESET PROBE PASS' $$log; then \
	  echo "FILTER RESET PASS"; \
	else \
	  echo "FILTER RESET FAIL"; exit 1; \
	fi

# The same run on a copy of the RTL in which the filter reset is asserted at
# once, as before the synchronizer. It passes only when the probe fails.
filter-reset-case: $(LOG_CLEAR_DIR)/cells.v
	rm -rf $(FILTER_RESET_CASE_RTL)
	mkdir -p $(FILTER_RESET_CASE_RTL)
	cp $(FILTER_RESET_RTL) $(FILTER_RESET_CASE_RTL)/
	sed 's/(scan_mode || !soft_reset_synced)/!soft_reset/' $(FILTER_RESET_CASE_FILE) \
	  > $(FILTER_RESET_CASE_RTL)/$(notdir $(FILTER_RESET_CASE_FILE))
	changed=$$(diff $(FILTER_RESET_CASE_FILE) $(FILTER_RESET_CASE_RTL)/$(notdir $(FILTER_RESET_CASE_FILE)) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "the edit changed $$changed lines of $(FILTER_RESET_CASE_FILE), not one"; exit 1; fi
	$(call filter_reset_run,$(addprefix $(FILTER_RESET_CASE_RTL)/,$(notdir $(FILTER_RESET_RTL))),$(FILTER_RESET_DIR)/case)
	log=$(FILTER_RESET_DIR)/case/filterreset.log; \
	if grep -q '^BENCH PASS' $$log; then echo "the run's pin checks passed on the case"; \
	else echo "the run's pin checks failed on the case"; fi; \
	if grep -q '^FILTER RESET PROBE FAIL' $$log && ! grep -q '^FILTER RESET PROBE PASS' $$log; then \
	  echo "FILTER RESET CASE PASS: the probe failed on the filter reset asserted at once"; \
	else \
	  echo "FILTER RESET CASE FAIL: the probe passed a filter reset asserted at once"; exit 1; \
	fi

# The clear of the filter reset, timed through the reset-to-output arcs from
# the synchronizer to the answer register and the first record, on the views'
# parasitics. Without those arcs no such path exists, and the check must fail.
FILTER_RESET_CLEAR = env FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=2 FLOW_SDC=constraints/kanpur_sf_func.sdc \
  CLEAR_DB=$(FLOW_DIR)/final.odb SPEF_SLOW=$(VIEWS_DIR)/kanpur_sf_slow.spef SPEF_FAST=$(VIEWS_DIR)/kanpur_sf_fast.spef \
  openroad -exit -no_init -threads 2 tests/filter_reset/clear_paths.tcl

.PHONY: filter-reset-clear filter-reset-clear-case

filter-reset-clear: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/kanpur_sf_slow.spef $(VIEWS_DIR)/kanpur_sf_fast.spef
	mkdir -p $(FILTER_RESET_DIR)
	env CLEAR_ARCS=1 $(FILTER_RESET_CLEAR) > $(FILTER_RESET_DIR)/clear_paths.log 2>&1 \
	  || (tail -30 $(FILTER_RESET_DIR)/clear_paths.log; exit 1)
	grep 'slack\|^PASS\|endpoints' $(FILTER_RESET_DIR)/clear_paths.log

filter-reset-clear-case: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/kanpur_sf_slow.spef $(VIEWS_DIR)/kanpur_sf_fast.spef
	mkdir -p $(FILTER_RESET_DIR)
	if env CLEAR_ARCS=0 $(FILTER_RESET_CLEAR) > $(FILTER_RESET_DIR)/clear_paths_case.log 2>&1; then \
	  echo "the clear path check passed without the reset-to-output arcs"; exit 1; fi
	grep -m1 '^FAIL' $(FILTER_RESET_DIR)/clear_paths_case.log
