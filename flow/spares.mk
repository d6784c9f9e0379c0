SPARE_DIR ?= build/spares
SPARE_FLOW = $(SPARE_DIR)/flow

# As for the ECO, the 1.0 stages build the layout views and own checks of
# release 1.2 in a second make with FLOW_DIR on its folder.
SPARE_SUBMAKE = $(MAKE) --no-print-directory FLOW_DIR=$(SPARE_FLOW) -o $(SPARE_FLOW)/final.odb

.PHONY: spares-place spares-route spares-gds spares-views spares-checks spares-list-check spares-clean

ifeq ($(filter $(FLOW_DIR),$(RELEASE_FLOWS)),)

spares-place: $(SPARE_FLOW)/spares_placed.odb
spares-route: $(SPARE_FLOW)/final.odb
spares-gds: $(SPARE_FLOW)/final.gds

# spares on the 1.1 final database, then their ties and clock leaves routed
STAMP_INPUTS_spares_place = flow/spares_place.tcl flow/eco1_access.tcl flow/eco1_hold.tcl flow/trunk.tcl $(FLOW_COMMON)
$(SPARE_FLOW)/spares_placed.odb: $(FLOW_STAMPS)/spares_place.sha1 $(ECO_FLOW)/final.odb
	mkdir -p $(SPARE_FLOW)/logs
	env FLOW_DIR=$(SPARE_FLOW) SPARES_START=$(ECO_FLOW)/final.odb \
	  SPARES_SPEF_SLOW=$(ECO_FLOW)/eco1_slow.spef SPARES_SPEF_FAST=$(ECO_FLOW)/eco1_fast.spef \
	  $(FLOW_OPENROAD) flow/spares_place.tcl > $(SPARE_FLOW)/logs/place.log 2>&1 \
	  || (tail -30 $(SPARE_FLOW)/logs/place.log; exit 1)

STAMP_INPUTS_spares_route = flow/spares_route.tcl flow/eco1_hold.tcl flow/trunk.tcl flow/extract.tcl $(FLOW_COMMON)
# A round that moves spares writes spares_moved_<round>.odb and ends; the
# next round starts from it in a session of its own, up to round 6.
$(SPARE_FLOW)/final.odb: $(FLOW_STAMPS)/spares_route.sha1 $(SPARE_FLOW)/spares_placed.odb
	rm -f $(SPARE_FLOW)/final.odb $(SPARE_FLOW)/spares_moved_*.odb
	for round in 1 2 3 4 5 6; do \
	  env FLOW_DIR=$(SPARE_FLOW) SPARES_ROUND=$$round $(FLOW_OPENROAD) flow/spares_route.tcl > $(SPARE_FLOW)/logs/route_$$round.log 2>&1 \
	    || { tail -30 $(SPARE_FLOW)/logs/route_$$round.log; exit 1; }; \
	  test -f $(SPARE_FLOW)/final.odb && break; \
	  test -f $(SPARE_FLOW)/spares_moved_$$round.odb || { echo "round $$round wrote no database"; exit 1; }; \
	done; \
	test -f $(SPARE_FLOW)/final.odb

# seal, fill and stream, views and own checks as for 1.0
$(SPARE_FLOW)/final.gds: $(FLOW_STAMPS)/gds.sha1 $(SPARE_FLOW)/final.odb
	rm -f $@
	$(SPARE_SUBMAKE) $@

spares-views: $(SPARE_FLOW)/views/stamp

# The spares add no pin: the 1.2 pinout equals the committed one, but for
# the line that names its database.
$(SPARE_FLOW)/views/stamp: $(FLOW_STAMPS)/views.sha1 $(SPARE_FLOW)/final.gds
	rm -rf $(SPARE_FLOW)/views
	$(SPARE_SUBMAKE) -o $(SPARE_FLOW)/final.gds views
	grep -v '^#' doc/pinout.csv > $(SPARE_FLOW)/views/pinout_committed.csv
	grep -v '^#' $(SPARE_FLOW)/views/kanpur_sf_pinout.csv | diff $(SPARE_FLOW)/views/pinout_committed.csv -
	touch $@

# the committed spare list must equal the one written from the database
spares-list-check: $(SPARE_FLOW)/final.odb flow/spare_list.tcl
	$(MAKE) --no-print-directory spare-list SPARE_LIST_FILE=$(SPARE_FLOW)/spares.csv
	diff doc/spares.csv $(SPARE_FLOW)/spares.csv

# own checks on the 1.2 database; the scan chains and the RTL are those of 1.1
spares-checks: $(SPARE_FLOW)/final.gds $(SCAN_DIR)/chains.txt spares-views eco-src
	rm -rf $(SPARE_DIR)/scan $(SPARE_DIR)/four_state $(SPARE_DIR)/insertion $(SPARE_DIR)/macro_pins $(SPARE_DIR)/em $(SPARE_DIR)/trunk
	mkdir -p $(SPARE_DIR)/scan
	cp $(SCAN_DIR)/chains.txt $(SPARE_DIR)/scan/chains.txt
	status=0; \
	env SPEF_SLOW=$(SPARE_FLOW)/spares_slow.spef SPEF_FAST=$(SPARE_FLOW)/spares_fast.spef EM_DB=$(SPARE_FLOW)/final.odb \
	$(SPARE_SUBMAKE) -o $(SPARE_FLOW)/final.gds -o $(SPARE_DIR)/scan/chains.txt -k \
	  SCAN_DIR=$(SPARE_DIR)/scan FOUR_STATE_DIR=$(SPARE_DIR)/four_state FOUR_STATE_RTL="$(ECO_RTL)" \
	  FOUR_STATE_CASE_FILE=$(ECO_DIR)/src/rtl/sf_bus_rx.sv \
	  INSERTION_DIR=$(SPARE_DIR)/insertion INSERTION_DB=$(SPARE_FLOW)/final.odb \
	  MACRO_PINS_DIR=$(SPARE_DIR)/macro_pins MACRO_PINS_DB=$(SPARE_FLOW)/final.odb \
	  EM_DIR=$(SPARE_DIR)/em EM_RUN=build/signoff/kanpur_sf_spares \
	  TRUNK_DIR=$(SPARE_DIR)/trunk TRUNK_DB=$(SPARE_FLOW)/final.odb \
	  insertion-delay insertion-delay-case macro-pins macro-pins-case scan-shift scan-shift-case \
	  four-state four-state-case electromigration electromigration-case clock-trunk clock-trunk-case views-case \
	  || status=1; \
	$(MAKE) -k spares-list-check spare-check spare-check-case || status=1; \
	exit $$status

endif

spares-clean:
	rm -rf $(SPARE_DIR)
