ECO_DIR ?= build/eco
ECO_FLOW = $(ECO_DIR)/flow
ECO_PATCH = eco/release_1_1.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_DIR)/src/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBS = $(ECO_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(ECO_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
  $(ECO_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAMS ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# The 1.0 stages build the ECO's layout views and own checks in a second
# make with FLOW_DIR on the ECO's folder. There the ECO's own rules are left
# out, and -o keeps make from building the ECO's databases as 1.0 stages.
ECO_SUBMAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb

.PHONY: eco-src eco-synth eco-cone eco-place eco-route eco-gds eco-views eco-checks eco-frozen-list eco-log-clear eco-clean

ifeq ($(filter $(FLOW_DIR),$(RELEASE_FLOWS)),)

eco-src: $(ECO_DIR)/src/stamp
eco-synth: $(ECO_DIR)/synth.v
eco-cone: $(ECO_DIR)/cone.tcl
eco-place: $(ECO_FLOW)/eco1_placed.odb
eco-route: $(ECO_FLOW)/final.odb
eco-gds: $(ECO_FLOW)/final.gds

# patched copy of the 1.0 RTL, reference model and testbench
STAMP_INPUTS_eco_src = $(ECO_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv))
$(ECO_DIR)/src/stamp: $(FLOW_STAMPS)/eco_src.sha1
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb $(ECO_DIR)/src/
	patch -d $(ECO_DIR)/src -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# resynthesis with the 1.0 settings, redone when the patched RTL changes
# and not for a change of the testbench
STAMP_INPUTS_eco_synth = $(ECO_RTL) $(FLOW_SDC) flow/config.mk
$(FLOW_STAMPS)/eco_synth.sha1: $(ECO_DIR)/src/stamp
$(ECO_DIR)/synth.v: $(FLOW_STAMPS)/eco_synth.sha1 | $(ECO_DIR)/src/stamp
	mkdir -p $(ECO_DIR)/logs
	$(FLOW_PIN) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_DIR=$(ECO_DIR) \
	  NUM_CORES=$(FLOW_THREADS) FLOW_SDC=$(abspath $(FLOW_SDC)) VERILOG_FILES="$(abspath $(ECO_RTL))" clean_synth synth \
	  > $(ECO_DIR)/logs/synth.log 2>&1 || (tail -30 $(ECO_DIR)/logs/synth.log; exit 1)
	cp $(ECO_DIR)/orfs/results/ihp-sg13g2/kanpur_sf/base/1_2_yosys.v $@

# both netlists flattened with the database's separator, and the cones
define eco_flatten
	yosys -q -l $(2:.v=.log) -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $(1); \
	  hierarchy -top kanpur_sf; setattr -mod -unset keep_hierarchy *; flatten -separator /; splitnets -ports; \
	  write_verilog -noattr -noexpr $(2)"
endef

$(ECO_DIR)/flat_1_0.v: $(FLOW_DIR)/synth.v
	mkdir -p $(ECO_DIR)
	$(call eco_flatten,$<,$@)

$(ECO_DIR)/flat_1_1.v: $(ECO_DIR)/synth.v
	$(call eco_flatten,$<,$@)

STAMP_INPUTS_eco_cone = flow/eco_cone.py
$(ECO_DIR)/cone.tcl: $(FLOW_STAMPS)/eco_cone.sha1 $(ECO_DIR)/flat_1_0.v $(ECO_DIR)/flat_1_1.v
	python3 flow/eco_cone.py $(FLOW_DIR)/synth.v $(ECO_DIR)/synth.v $(ECO_DIR)/flat_1_0.v $(ECO_DIR)/flat_1_1.v \
	  $@ $(ECO_DIR)/cone.rpt $(ECO_LIBS) || (rm -f $@; exit 1)
	cat $(ECO_DIR)/cone.rpt

# the change on the 1.0 final database: cells, placement and repair, then routing
STAMP_INPUTS_eco_place = flow/eco1_place.tcl flow/eco1_access.tcl flow/eco1_hold.tcl flow/trunk.tcl $(FLOW_COMMON)
$(ECO_FLOW)/eco1_placed.odb: $(FLOW_STAMPS)/eco_place.sha1 $(FLOW_DIR)/final.odb $(ECO_DIR)/cone.tcl
	mkdir -p $(ECO_FLOW)/logs
	env FLOW_DIR=$(ECO_FLOW) ECO_START=$(FLOW_DIR)/final.odb ECO_CONE=$(ECO_DIR)/cone.tcl \
	  $(FLOW_OPENROAD) flow/eco1_place.tcl > $(ECO_FLOW)/logs/place.log 2>&1 \
	  || (tail -30 $(ECO_FLOW)/logs/place.log; exit 1)

STAMP_INPUTS_eco_route = flow/eco1_route.tcl flow/eco1_hold.tcl flow/trunk.tcl flow/extract.tcl $(FLOW_COMMON)
$(ECO_FLOW)/final.odb: $(FLOW_STAMPS)/eco_route.sha1 $(ECO_FLOW)/eco1_placed.odb
	env FLOW_DIR=$(ECO_FLOW) $(FLOW_OPENROAD) flow/eco1_route.tcl > $(ECO_FLOW)/logs/route.log 2>&1 \
	  || (tail -30 $(ECO_FLOW)/logs/route.log; exit 1)

# the frozen check's exceptions, written from the cells that the ECO removed
eco-frozen-list: $(ECO_FLOW)/eco1_placed.odb flow/eco1_frozen.tcl
	tclsh flow/eco1_frozen.tcl $(ECO_FLOW)/eco1_removed.txt signoff/kanpur_sf_eco1_removed.toml

# seal, fill and stream, views and own checks as for 1.0
# The second make takes the ECO's database as old, so it would keep a GDS
# or view of an earlier ECO run: they are deleted first.
$(ECO_FLOW)/final.gds: $(FLOW_STAMPS)/gds.sha1 $(ECO_FLOW)/final.odb
	rm -f $@
	$(ECO_SUBMAKE) $@

eco-views: $(ECO_FLOW)/views/stamp

$(ECO_FLOW)/views/stamp: $(FLOW_STAMPS)/views.sha1 $(ECO_FLOW)/final.gds
	rm -rf $(ECO_FLOW)/views
	$(ECO_SUBMAKE) -o $(ECO_FLOW)/final.gds views
	touch $@

# own checks on the ECO database; the scan chains are those of 1.0
eco-checks: $(ECO_FLOW)/final.gds $(SCAN_DIR)/chains.txt eco-views
	rm -rf $(ECO_DIR)/scan $(ECO_DIR)/four_state $(ECO_DIR)/insertion $(ECO_DIR)/macro_pins $(ECO_DIR)/em $(ECO_DIR)/trunk
	mkdir -p $(ECO_DIR)/scan
	cp $(SCAN_DIR)/chains.txt $(ECO_DIR)/scan/chains.txt
	status=0; \
	env SPEF_SLOW=$(ECO_FLOW)/eco1_slow.spef SPEF_FAST=$(ECO_FLOW)/eco1_fast.spef EM_DB=$(ECO_FLOW)/final.odb \
	$(ECO_SUBMAKE) -o $(ECO_FLOW)/final.gds -o $(ECO_DIR)/scan/chains.txt -k \
	  SCAN_DIR=$(ECO_DIR)/scan FOUR_STATE_DIR=$(ECO_DIR)/four_state FOUR_STATE_RTL="$(ECO_RTL)" \
	  FOUR_STATE_CASE_FILE=$(ECO_DIR)/src/rtl/sf_bus_rx.sv \
	  INSERTION_DIR=$(ECO_DIR)/insertion INSERTION_DB=$(ECO_FLOW)/final.odb \
	  MACRO_PINS_DIR=$(ECO_DIR)/macro_pins MACRO_PINS_DB=$(ECO_FLOW)/final.odb \
	  EM_DIR=$(ECO_DIR)/em EM_RUN=build/signoff/kanpur_sf_eco1 \
	  TRUNK_DIR=$(ECO_DIR)/trunk TRUNK_DB=$(ECO_FLOW)/final.odb \
	  insertion-delay insertion-delay-case macro-pins macro-pins-case scan-shift scan-shift-case \
	  four-state four-state-case electromigration electromigration-case clock-trunk clock-trunk-case views-case \
	  || status=1; \
	$(MAKE) eco-log-clear || status=1; \
	exit $$status

# The errorlog run with the same-cycle probe passes on the 1.1 RTL and on
# the ECO's final netlist, and must fail on the 1.0 RTL and on the 1.0 final
# netlist.
ECO_LOG_CLEAR = $(MAKE) --no-print-directory log-clear-probe LOG_CLEAR_SRC=$(ECO_DIR)/src
ECO_FLAT_NAMES = LOG_CLEAR_NAMES=tests/log_clear/flat_names.svh

# final netlists without bond pads and other cells that carry no logic
$(ECO_DIR)/log_clear/final_1_1.v: $(ECO_FLOW)/final.odb
$(ECO_DIR)/log_clear/final_1_0.v: $(FLOW_DIR)/final.odb
$(ECO_DIR)/log_clear/final_%.v: tests/scan_shift/netlist.tcl
	mkdir -p $(@D)
	env SCAN_DB=$(filter %.odb,$^) SCAN_NETLIST=$@ openroad -exit -no_init $< > $(@:.v=.log) 2>&1 \
	  || (tail -30 $(@:.v=.log); exit 1)

eco-log-clear: $(ECO_DIR)/src/stamp $(ECO_DIR)/log_clear/final_1_1.v $(ECO_DIR)/log_clear/final_1_0.v
	$(ECO_LOG_CLEAR) LOG_CLEAR_DIR=$(ECO_DIR)/log_clear/rtl_1_1
	$(ECO_LOG_CLEAR) LOG_CLEAR_DIR=$(ECO_DIR)/log_clear/final_1_1 LOG_CLEAR_DESIGN=$(ECO_DIR)/log_clear/final_1_1.v $(ECO_FLAT_NAMES)
	if $(ECO_LOG_CLEAR) LOG_CLEAR_DIR=$(ECO_DIR)/log_clear/rtl_1_0 LOG_CLEAR_RTL=rtl; then \
	  echo "the errorlog run passed on the 1.0 RTL"; exit 1; fi
	grep -m1 '^BENCH FAIL' $(ECO_DIR)/log_clear/rtl_1_0/errorlog.log
	if $(ECO_LOG_CLEAR) LOG_CLEAR_DIR=$(ECO_DIR)/log_clear/final_1_0 LOG_CLEAR_DESIGN=$(ECO_DIR)/log_clear/final_1_0.v $(ECO_FLAT_NAMES); then \
	  echo "the errorlog run passed on the 1.0 final netlist"; exit 1; fi
	grep -m1 '^BENCH FAIL' $(ECO_DIR)/log_clear/final_1_0/errorlog.log
	echo "ECO LOG CLEAR PASS: passes on 1.1, fails on 1.0"

endif

eco-clean:
	rm -rf $(ECO_DIR)
