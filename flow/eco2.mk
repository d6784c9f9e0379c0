# Release 1.3: the refused-clear status bit, made with spare cells alone on
# the 1.2 final database (metal and via masks only).
ECO2_DIR ?= build/eco2
ECO2_FLOW = $(ECO2_DIR)/flow
ECO2_PATCH = eco/release_1_3.patch
ECO2_RTL = $(patsubst rtl/%,$(ECO2_DIR)/src/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO2_SPARE_LIST = doc/spares_1_3.csv

# As for 1.1 and 1.2, the 1.0 stages build the views and own checks of 1.3
# in a second make with FLOW_DIR on its folder, where the 1.1, 1.2 and 1.3
# stages are left out.
ECO2_SUBMAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO2_FLOW) -o $(ECO2_FLOW)/final.odb
ECO2_SPARE_SUBMAKE = $(ECO2_SUBMAKE) SPARE_FLOW=$(ECO2_FLOW) SPARE_LIST_FILE=$(ECO2_SPARE_LIST)

.PHONY: eco2-src eco2-synth eco2-patch eco2-route eco2-views eco2-checks eco2-spare-list-check eco2-spare-check
.PHONY: eco2-scan-off eco2-picture eco2-paths eco2-clean

ifeq ($(filter $(FLOW_DIR),$(RELEASE_FLOWS)),)

eco2-src: $(ECO2_DIR)/src/stamp
eco2-synth: $(ECO2_DIR)/synth.v
eco2-patch: $(ECO2_FLOW)/eco2_patched.odb
eco2-route: $(ECO2_FLOW)/final.odb
eco2-views: $(ECO2_FLOW)/views/stamp
eco2-picture: $(ECO2_FLOW)/layout_1_3.png

# the 1.0 sources with the 1.1 patch and then the 1.3 patch
STAMP_INPUTS_eco2_src = $(ECO_PATCH) $(ECO2_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv))
$(ECO2_DIR)/src/stamp: $(FLOW_STAMPS)/eco2_src.sha1
	rm -rf $(ECO2_DIR)/src
	mkdir -p $(ECO2_DIR)/src
	cp -r rtl tb $(ECO2_DIR)/src/
	patch -d $(ECO2_DIR)/src -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(ECO2_DIR)/src -p1 --no-backup-if-mismatch < $(ECO2_PATCH)
	touch $@

# resynthesis with the 1.0 settings; the equivalence check's reference
STAMP_INPUTS_eco2_synth = $(ECO2_RTL) $(FLOW_SDC) flow/config.mk
$(FLOW_STAMPS)/eco2_synth.sha1: $(ECO2_DIR)/src/stamp
$(ECO2_DIR)/synth.v: $(FLOW_STAMPS)/eco2_synth.sha1 | $(ECO2_DIR)/src/stamp
	mkdir -p $(ECO2_DIR)/logs
	$(FLOW_PIN) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_DIR=$(ECO2_DIR) \
	  NUM_CORES=$(FLOW_THREADS) FLOW_SDC=$(abspath $(FLOW_SDC)) VERILOG_FILES="$(abspath $(ECO2_RTL))" clean_synth synth \
	  > $(ECO2_DIR)/logs/synth.log 2>&1 || (tail -30 $(ECO2_DIR)/logs/synth.log; exit 1)
	cp $(ECO2_DIR)/orfs/results/ihp-sg13g2/kanpur_sf/base/1_2_yosys.v $@

# the patch on the 1.2 final database: spares connected, nothing placed
STAMP_INPUTS_eco2_patch = flow/eco2_patch.tcl doc/spares.csv $(FLOW_COMMON)
$(ECO2_FLOW)/eco2_patched.odb: $(FLOW_STAMPS)/eco2_patch.sha1 $(SPARE_FLOW)/final.odb
	mkdir -p $(ECO2_FLOW)/logs
	env FLOW_DIR=$(ECO2_FLOW) ECO2_START=$(SPARE_FLOW)/final.odb ECO2_SPARE_LIST=doc/spares.csv \
	  $(FLOW_OPENROAD) flow/eco2_patch.tcl > $(ECO2_FLOW)/logs/patch.log 2>&1 \
	  || (tail -30 $(ECO2_FLOW)/logs/patch.log; exit 1)

# the changed nets routed with every other net held, then extraction
STAMP_INPUTS_eco2_route = flow/eco2_route.tcl flow/eco1_hold.tcl flow/trunk.tcl flow/extract.tcl $(FLOW_COMMON)
$(ECO2_FLOW)/final.odb: $(FLOW_STAMPS)/eco2_route.sha1 $(ECO2_FLOW)/eco2_patched.odb
	rm -f $@
	env FLOW_DIR=$(ECO2_FLOW) $(FLOW_OPENROAD) flow/eco2_route.tcl > $(ECO2_FLOW)/logs/route.log 2>&1 \
	  || (tail -30 $(ECO2_FLOW)/logs/route.log; exit 1)

# layout picture of the patch region: spares in use, unused spares and the
# wires of the nets routed again, over the routed metal
STAMP_INPUTS_eco2_picture = flow/eco2_marks.tcl flow/eco2_picture.py
$(ECO2_FLOW)/layout_1_3.png: $(FLOW_STAMPS)/eco2_picture.sha1 $(ECO2_FLOW)/final.gds
	env ECO2_DB=$(ECO2_FLOW)/final.odb ECO2_USED=$(ECO2_FLOW)/eco2_used.txt ECO2_NETS=$(ECO2_FLOW)/eco2_nets.txt \
	  ECO2_MARKS=$(ECO2_FLOW)/eco2_marks.txt openroad -exit -no_init flow/eco2_marks.tcl > $(ECO2_FLOW)/logs/picture.log 2>&1 \
	  || (tail -30 $(ECO2_FLOW)/logs/picture.log; exit 1)
	$(FLOW_KLAYOUT) -r flow/eco2_picture.py -rd gds_file=$(ECO2_FLOW)/merged.gds -rd marks_file=$(ECO2_FLOW)/eco2_marks.txt \
	  -rd png_file=$@ >> $(ECO2_FLOW)/logs/picture.log 2>&1 || (tail -30 $(ECO2_FLOW)/logs/picture.log; exit 1)
	tail -1 $(ECO2_FLOW)/logs/picture.log

# worst setup, hold, recovery and removal through the new nets, one session
# for each mode and corner, into eco2_paths.rpt
eco2-paths: $(ECO2_FLOW)/final.odb flow/eco2_paths.tcl
	rm -f $(ECO2_FLOW)/eco2_paths.rpt
	for mode in func shift bist; do for corner in slow fast; do \
	  env ECO2_DB=$(ECO2_FLOW)/final.odb ECO2_SPEF=$(ECO2_FLOW)/eco2_$$corner.spef ECO2_MODE=$$mode ECO2_CORNER=$$corner \
	    ECO2_PATHS=$(ECO2_FLOW)/eco2_paths.rpt openroad -exit -no_init -threads 1 flow/eco2_paths.tcl \
	    > $(ECO2_FLOW)/logs/paths_$${mode}_$$corner.log 2>&1 || { tail -20 $(ECO2_FLOW)/logs/paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(ECO2_FLOW)/eco2_paths.rpt

# The patch adds no pin: the 1.3 pinout equals the committed one, but for
# the line that names its database.
$(ECO2_FLOW)/views/stamp: $(FLOW_STAMPS)/views.sha1 $(ECO2_FLOW)/final.gds
	rm -rf $(ECO2_FLOW)/views
	$(ECO2_SUBMAKE) -o $(ECO2_FLOW)/final.gds views
	grep -v '^#' doc/pinout.csv > $(ECO2_FLOW)/views/pinout_committed.csv
	grep -v '^#' $(ECO2_FLOW)/views/kanpur_sf_pinout.csv | diff $(ECO2_FLOW)/views/pinout_committed.csv -
	touch $@

# The 1.3 spare list marks the spares that the patch took, and the tie-low
# cell that still ties the used flip-flop's scan inputs (design review M1).
# doc/spares.csv stays the 1.2 list, which the 1.2 checks compare (M2).
STAMP_INPUTS_spare_list = flow/spare_list.tcl
$(ECO2_FLOW)/spares.csv: $(FLOW_STAMPS)/spare_list.sha1 $(ECO2_FLOW)/final.odb
	env SPARE_DB=$(ECO2_FLOW)/final.odb SPARE_LIST=$@ SPARES_USED=$(ECO2_FLOW)/eco2_used.txt openroad -exit -no_init flow/spare_list.tcl

eco2-spare-list-check: $(ECO2_FLOW)/spares.csv
	diff $(ECO2_SPARE_LIST) $(ECO2_FLOW)/spares.csv

# The spare rules of the floorplan check on the 1.3 database with the 1.3
# list, the three bad cases of 1.2 on it, and a fourth: the list without the
# tie cell marked must fail the tie rule.
eco2-spare-check: $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/spares.csv
	$(ECO2_SPARE_SUBMAKE) spare-check spare-check-case
	grep -v '_tie' $(ECO2_FLOW)/eco2_used.txt > $(ECO2_FLOW)/eco2_used_no_ties.txt
	env SPARE_DB=$(ECO2_FLOW)/final.odb SPARE_LIST=$(ECO2_FLOW)/spares_tie_unmarked.csv \
	  SPARES_USED=$(ECO2_FLOW)/eco2_used_no_ties.txt openroad -exit -no_init flow/spare_list.tcl
	if env FLOOR_CHECK_DB=$(ECO2_FLOW)/final.odb FLOOR_CHECK_SPARES=$(ECO2_FLOW)/spares_tie_unmarked.csv \
	  openroad -exit -no_init tests/floorplan_check.tcl > $(ECO2_FLOW)/logs/spare_tie_unmarked.log 2>&1; then \
	  echo "the spare check passed a list without the used tie cell"; exit 1; fi
	grep '^FAIL spare_tie_nets:' $(ECO2_FLOW)/logs/spare_tie_unmarked.log

# The used flip-flops are off the scan chains, with SCE and SCD tied low.
eco2-scan-off: $(ECO2_FLOW)/final.odb $(SCAN_DIR)/chains.txt
	for flop in $$(grep '_dff' $(ECO2_FLOW)/eco2_used.txt); do \
	  if grep -q "$$flop" $(SCAN_DIR)/chains.txt; then echo "$$flop is on a scan chain"; exit 1; fi; \
	  grep -q "^$$flop | sg13g2_sdfrbpq_1 | SCE | .* | kept | tied low" $(ECO2_FLOW)/eco2_patch.rpt \
	    || { echo "$$flop/SCE is not tied low"; exit 1; }; \
	  grep -q "^$$flop | sg13g2_sdfrbpq_1 | SCD | .* | kept | tied low" $(ECO2_FLOW)/eco2_patch.rpt \
	    || { echo "$$flop/SCD is not tied low"; exit 1; }; \
	  echo "$$flop: off the scan chains, SCE and SCD tied low"; \
	done

# own checks on the 1.3 database; the scan chains are those of 1.0. The
# checks run side by side, ECO2_CHECK_JOBS at a time: the errorlog runs and
# the mutants are Verilator builds of ten minutes each on one CPU.
ECO2_CHECK_JOBS ?= 4
eco2-checks: $(ECO2_FLOW)/final.gds $(SCAN_DIR)/chains.txt eco2-views eco2-src
	rm -rf $(ECO2_DIR)/scan $(ECO2_DIR)/four_state $(ECO2_DIR)/insertion $(ECO2_DIR)/macro_pins $(ECO2_DIR)/em $(ECO2_DIR)/trunk
	mkdir -p $(ECO2_DIR)/scan
	cp $(SCAN_DIR)/chains.txt $(ECO2_DIR)/scan/chains.txt
	status=0; \
	env SPEF_SLOW=$(ECO2_FLOW)/eco2_slow.spef SPEF_FAST=$(ECO2_FLOW)/eco2_fast.spef EM_DB=$(ECO2_FLOW)/final.odb \
	$(ECO2_SUBMAKE) -o $(ECO2_FLOW)/final.gds -o $(ECO2_DIR)/scan/chains.txt -k -j $(ECO2_CHECK_JOBS) \
	  SCAN_DIR=$(ECO2_DIR)/scan FOUR_STATE_DIR=$(ECO2_DIR)/four_state FOUR_STATE_RTL="$(ECO2_RTL)" \
	  FOUR_STATE_CASE_FILE=$(ECO2_DIR)/src/rtl/sf_bus_rx.sv \
	  INSERTION_DIR=$(ECO2_DIR)/insertion INSERTION_DB=$(ECO2_FLOW)/final.odb \
	  MACRO_PINS_DIR=$(ECO2_DIR)/macro_pins MACRO_PINS_DB=$(ECO2_FLOW)/final.odb \
	  EM_DIR=$(ECO2_DIR)/em EM_RUN=build/signoff/kanpur_sf_eco2 \
	  TRUNK_DIR=$(ECO2_DIR)/trunk TRUNK_DB=$(ECO2_FLOW)/final.odb \
	  insertion-delay insertion-delay-case macro-pins macro-pins-case scan-shift scan-shift-case \
	  four-state four-state-case electromigration electromigration-case clock-trunk clock-trunk-case views-case \
	  || status=1; \
	$(MAKE) -k -j $(ECO2_CHECK_JOBS) eco2-scan-off eco2-paths eco2-spare-list-check eco2-spare-check eco2-log-clear eco2-mutants eco2-mutants-case \
	  mask-list mask-list-case \
	  || status=1; \
	exit $$status

endif

eco2-clean:
	rm -rf $(ECO2_DIR)
