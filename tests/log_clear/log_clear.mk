LOG_CLEAR_RTL ?= rtl
LOG_CLEAR_TB ?= tb
LOG_CLEAR_DIR ?= build/log_clear
LOG_CLEAR_NAMES ?= tests/log_clear/rtl_names.svh tests/log_clear/refused_names.svh
LOG_CLEAR_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LOG_CLEAR_DESIGN ?= $(addprefix $(LOG_CLEAR_RTL)/,$(notdir $(shell python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))")))
LOG_CLEAR_MODELS = $(LOG_CLEAR_DIR)/cells.v tests/scan_shift/sg13g2_slgcp_1.v \
  $(LOG_CLEAR_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(LOG_CLEAR_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(LOG_CLEAR_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

.PHONY: log-clear-probe

# kit cell models from Liberty, which gives the clock gate no function
$(LOG_CLEAR_DIR)/cells.v:
	mkdir -p $(LOG_CLEAR_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(LOG_CLEAR_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -ignore_miss_func $(LOG_CLEAR_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  write_verilog -noattr $@"

# The errorlog run of the testbench with the probe as a second top-level module.
# The probe reaches into dut by the names of LOG_CLEAR_NAMES, which the bench
# itself may not do, and fails when a required meeting never happened. A gate
# netlist runs in place of the RTL with LOG_CLEAR_DESIGN and the names of its
# view (synth_names.svh for the synthesized netlist, flat_names.svh for one
# written by OpenROAD).
log-clear-probe: $(LOG_CLEAR_DIR)/cells.v
	env time -f 'build %e s' verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTITOP -Wno-TIMESCALEMOD -DFUNCTIONAL --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(LOG_CLEAR_DIR)/obj -o bench \
	  $(LOG_CLEAR_MODELS) $(LOG_CLEAR_DESIGN) $(LOG_CLEAR_TB)/sf_reference.sv $(LOG_CLEAR_TB)/kanpur_sf_tb.sv \
	  $(LOG_CLEAR_NAMES) tests/log_clear/log_clear_probe.sv \
	  > $(LOG_CLEAR_DIR)/build.log 2>&1 || (tail -30 $(LOG_CLEAR_DIR)/build.log; echo "LOG CLEAR FAIL: build"; exit 1)
	tail -1 $(LOG_CLEAR_DIR)/build.log
	status=0; \
	env time -f 'run %e s' $(LOG_CLEAR_DIR)/obj/bench +test=errorlog +period_ns=7.5 > $(LOG_CLEAR_DIR)/errorlog.log 2>&1 \
	  || status=$$?; \
	grep -v '^-' $(LOG_CLEAR_DIR)/errorlog.log | grep -v 'same core cycle$$' | tail -40; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(LOG_CLEAR_DIR)/errorlog.log \
	  && ! grep -q '^BENCH FAIL' $(LOG_CLEAR_DIR)/errorlog.log \
	  && grep -q '^LOG CLEAR PROBE PASS' $(LOG_CLEAR_DIR)/errorlog.log; then \
	  echo "LOG CLEAR PASS"; \
	else \
	  echo "LOG CLEAR FAIL"; exit 1; \
	fi
