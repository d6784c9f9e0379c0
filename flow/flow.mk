FLOW_DIR ?= build/flow
FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_CPUS ?= 7-14
FLOW_SDC ?= constraints/kanpur_sf_func.sdc
FLOW_NETLIST ?= $(FLOW_DIR)/synth.v
FLOW_CTS_INPUT ?= $(FLOW_DIR)/chains.odb
FLOW_ORFS_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/kanpur_sf/base
FLOW_STAMPS = $(FLOW_DIR)/stamps

export FLOW_DIR FLOW_THREADS FLOW_SDC FLOW_NETLIST FLOW_CTS_INPUT

FLOW_PIN = taskset -c $(FLOW_CPUS)
FLOW_TIME = env time -f 'elapsed %e s, peak %M kB'
FLOW_OPENROAD = $(FLOW_PIN) $(FLOW_TIME) openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_KLAYOUT = $(FLOW_PIN) $(FLOW_TIME) klayout -zz
FLOW_COMMON = flow/setup.tcl flow/rc.tcl $(FLOW_SDC)

.PHONY: synth floorplan scan pdn place cts groute route eco finish gds pictures flow-stamps
.PHONY: floorplan-check floorplan-check-case FORCE

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
pictures: $(FLOW_DIR)/placed.png $(FLOW_DIR)/routed.png

# stage inputs
# A stage reruns when the hash of these files changes, not their dates, so a
# fresh checkout of the same content rebuilds nothing. Databases of earlier
# stages are still compared by date, since only a rerun rewrites them.
STAMP_INPUTS_synth = $(sort $(wildcard rtl/*.sv)) $(FLOW_SDC) flow/config.mk
STAMP_INPUTS_floorplan = flow/floorplan.tcl $(FLOW_COMMON)
STAMP_INPUTS_scan = flow/scan.tcl $(FLOW_COMMON)
STAMP_INPUTS_pdn = flow/pdn.tcl $(FLOW_COMMON)
STAMP_INPUTS_place = flow/place.tcl $(FLOW_COMMON)
STAMP_INPUTS_cts = flow/cts.tcl $(FLOW_COMMON)
STAMP_INPUTS_groute = flow/groute.tcl flow/macro_pins.tcl $(FLOW_COMMON)
STAMP_INPUTS_route = flow/route.tcl flow/eco.tcl flow/trunk.tcl $(FLOW_COMMON)
STAMP_INPUTS_finish = flow/finish.tcl $(FLOW_COMMON)
STAMP_INPUTS_gds = flow/gds.py flow/fill.py
STAMP_INPUTS_pictures = flow/picture.py flow/gds.py

$(FLOW_STAMPS)/%.sha1: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha1sum $(STAMP_INPUTS_$*) | sha1sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $* changed"; fi

FORCE:

# synthesis through ORFS, from a clean start every time
$(FLOW_DIR)/synth.v: $(FLOW_STAMPS)/synth.sha1
	mkdir -p $(FLOW_DIR)/logs
	$(FLOW_PIN) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  NUM_CORES=$(FLOW_THREADS) FLOW_SDC=$(abspath $(FLOW_SDC)) clean_synth synth \
	  > $(FLOW_DIR)/logs/synth.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/synth.log; exit 1)
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@

# own stages; the scan swap comes before the grid
$(FLOW_DIR)/floorplan.odb: $(FLOW_STAMPS)/floorplan.sha1 $(FLOW_NETLIST)
	mkdir -p $(FLOW_DIR)/logs
	$(FLOW_OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/logs/floorplan.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/floorplan.log; exit 1)

$(FLOW_DIR)/scan.odb: $(FLOW_STAMPS)/scan.sha1 $(FLOW_DIR)/floorplan.odb
	$(FLOW_OPENROAD) flow/scan.tcl > $(FLOW_DIR)/logs/scan.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/scan.log; exit 1)

$(FLOW_DIR)/pdn.odb: $(FLOW_STAMPS)/pdn.sha1 $(FLOW_DIR)/scan.odb
	$(FLOW_OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/logs/pdn.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/pdn.log; exit 1)

$(FLOW_DIR)/place.odb: $(FLOW_STAMPS)/place.sha1 $(FLOW_DIR)/pdn.odb
	$(FLOW_OPENROAD) flow/place.tcl > $(FLOW_DIR)/logs/place.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/place.log; exit 1)

$(FLOW_DIR)/cts.odb: $(FLOW_STAMPS)/cts.sha1 $(FLOW_CTS_INPUT)
	$(FLOW_OPENROAD) flow/cts.tcl > $(FLOW_DIR)/logs/cts.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/cts.log; exit 1)

$(FLOW_DIR)/groute.odb: $(FLOW_STAMPS)/groute.sha1 $(FLOW_DIR)/cts.odb
	$(FLOW_OPENROAD) flow/groute.tcl > $(FLOW_DIR)/logs/groute.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/groute.log; exit 1)

# detailed routing, then the repair on the extracted wires in the same session
$(FLOW_DIR)/route.odb $(FLOW_DIR)/eco.odb &: $(FLOW_STAMPS)/route.sha1 $(FLOW_DIR)/groute.odb
	$(FLOW_OPENROAD) flow/route.tcl > $(FLOW_DIR)/logs/route.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/route.log; exit 1)

$(FLOW_DIR)/final.odb: $(FLOW_STAMPS)/finish.sha1 $(FLOW_DIR)/eco.odb
	$(FLOW_OPENROAD) flow/finish.tcl > $(FLOW_DIR)/logs/finish.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/finish.log; exit 1)

# GDS: cell layouts merged, seal ring, own Activ and GatPoly fill, kit's metal fill
FLOW_KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
FLOW_KIT_ENV = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(FLOW_DIR)/final.gds: $(FLOW_STAMPS)/gds.sha1 $(FLOW_DIR)/final.odb
	$(FLOW_KLAYOUT) -r flow/gds.py -rd flow_dir=$(FLOW_DIR) -rd def_file=$(FLOW_DIR)/final.def \
	  -rd gds_file=$(FLOW_DIR)/merged.gds -rd keepout_file=$(FLOW_DIR)/keepout.txt > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/gds.log; exit 1)
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(FLOW_DIR)/final.def); \
	$(FLOW_KIT_ENV) $(FLOW_KLAYOUT) -n sg13g2 -r $(FLOW_KIT_SCRIPTS)/sealring.py \
	  -rd input=$(FLOW_DIR)/merged.gds -rd output=$(FLOW_DIR)/sealed.gds -rd width=$$die -rd height=$$die \
	  >> $(FLOW_DIR)/logs/gds.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/gds.log; exit 1)
	$(FLOW_KLAYOUT) -r flow/fill.py -rd flow_dir=$(FLOW_DIR) -rd input_file=$(FLOW_DIR)/sealed.gds \
	  -rd output_file=$(FLOW_DIR)/activ_fill.gds >> $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/gds.log; exit 1)
	$(FLOW_KIT_ENV) $(FLOW_KLAYOUT) -n sg13g2 -r $(FLOW_KIT_SCRIPTS)/filler.py -rd no_activ \
	  -rd output_file=$@ $(FLOW_DIR)/activ_fill.gds >> $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/gds.log; exit 1)

# layout pictures
$(FLOW_DIR)/placed.gds: $(FLOW_STAMPS)/pictures.sha1 $(FLOW_DIR)/place.odb
	echo "read_db $(FLOW_DIR)/place.odb; write_def $(FLOW_DIR)/placed.def" | openroad -exit -no_init \
	  > $(FLOW_DIR)/logs/pictures.log 2>&1
	$(FLOW_KLAYOUT) -r flow/gds.py -rd flow_dir=$(FLOW_DIR) -rd def_file=$(FLOW_DIR)/placed.def \
	  -rd gds_file=$@ >> $(FLOW_DIR)/logs/pictures.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/pictures.log; exit 1)

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.gds
	$(FLOW_KLAYOUT) -r flow/picture.py -rd gds_file=$< -rd png_file=$@

$(FLOW_DIR)/routed.png: $(FLOW_STAMPS)/pictures.sha1 $(FLOW_DIR)/final.gds
	$(FLOW_KLAYOUT) -r flow/picture.py -rd gds_file=$(FLOW_DIR)/merged.gds -rd png_file=$@

# floorplan and scan targets on the placed design
floorplan-check: $(FLOW_DIR)/place.odb
	openroad -exit -no_init tests/floorplan_check.tcl

# The same check on a copy with a macro turned away from its channel and a
# cell moved into the keep-out must fail. Its report goes to a log, and only
# the failures it found are shown.
floorplan-check-case: $(FLOW_DIR)/place.odb
	openroad -exit -no_init tests/cases/misplaced.tcl > $(FLOW_DIR)/logs/misplaced.log 2>&1
	if env FLOOR_CHECK_DB=$(FLOW_DIR)/misplaced.odb openroad -exit -no_init tests/floorplan_check.tcl \
	  > $(FLOW_DIR)/logs/floorplan_check_case.log 2>&1; then \
	  echo "the floorplan check passed a misplaced design"; exit 1; fi
	grep '^FAIL' $(FLOW_DIR)/logs/floorplan_check_case.log

# scan chains, stitched between placement and the clock tree
include flow/scan.mk
