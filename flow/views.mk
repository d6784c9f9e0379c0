VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_CORNERS = slow fast
VIEWS_MODES = func shift bist
VIEWS_NETLISTS = $(VIEWS_DIR)/kanpur_sf.v $(VIEWS_DIR)/kanpur_sf_pwr.v $(VIEWS_DIR)/kanpur_sf.cdl $(VIEWS_DIR)/kanpur_sf.lef

# The kit's rules for OpenRCX hold one nominal model. The corners scale its
# capacitance as sign-off's extraction does (631.5, 563.9 and 496.2 pF of wire
# at slow, typical and fast in run 006), and resistance stays nominal.
VIEWS_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_CAPACITANCE_slow = 1.12
VIEWS_CAPACITANCE_fast = 0.88

VIEWS_ENV = env FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_OPENROAD = $(FLOW_PIN) $(FLOW_TIME) openroad -exit -no_init -threads $(FLOW_THREADS)
VIEWS_KLAYOUT = $(FLOW_PIN) $(FLOW_TIME) klayout -b
VIEWS_LOGS = $(VIEWS_DIR)/logs

.PHONY: views pinout

views: $(VIEWS_DIR)/kanpur_sf.gds $(VIEWS_NETLISTS) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/kanpur_sf_$(corner).spef $(VIEWS_DIR)/kanpur_sf_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/kanpur_sf_$(mode).sdc) $(VIEWS_DIR)/kanpur_sf_pinout.csv

# Every view is read back by the tool that takes it, and a view that fails
# its reading is deleted, so that the next call writes it again.

# sealed and filled layout, as sign-off judges it
$(VIEWS_DIR)/kanpur_sf.gds: $(FLOW_DIR)/final.gds flow/views_read.py
	mkdir -p $(VIEWS_LOGS)
	cp $(FLOW_DIR)/final.gds $@
	$(VIEWS_KLAYOUT) -r flow/views_read.py -rd gds_file=$@ -rd keepout_file=$(FLOW_DIR)/keepout.txt \
	  > $(VIEWS_LOGS)/gds.log 2>&1 || (tail -30 $(VIEWS_LOGS)/gds.log; rm -f $@; exit 1)

# netlists and abstract, from one session on the final database
$(VIEWS_NETLISTS) &: $(FLOW_DIR)/final.odb flow/views.tcl flow/views_check.tcl flow/views_libs.tcl flow/views_read.py
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/views.log 2>&1 \
	  || (tail -30 $(VIEWS_LOGS)/views.log; rm -f $(VIEWS_NETLISTS); exit 1)
	$(VIEWS_ENV) VIEWS_CHECK=netlist VIEWS_NETLIST=kanpur_sf.v $(VIEWS_OPENROAD) flow/views_check.tcl \
	  > $(VIEWS_LOGS)/check_netlist.log 2>&1 || (tail -30 $(VIEWS_LOGS)/check_netlist.log; rm -f $(VIEWS_NETLISTS); exit 1)
	$(VIEWS_ENV) VIEWS_CHECK=netlist VIEWS_NETLIST=kanpur_sf_pwr.v $(VIEWS_OPENROAD) flow/views_check.tcl \
	  > $(VIEWS_LOGS)/check_netlist_pwr.log 2>&1 || (tail -30 $(VIEWS_LOGS)/check_netlist_pwr.log; rm -f $(VIEWS_NETLISTS); exit 1)
	$(VIEWS_ENV) VIEWS_CHECK=lef $(VIEWS_OPENROAD) flow/views_check.tcl \
	  > $(VIEWS_LOGS)/check_lef.log 2>&1 || (tail -30 $(VIEWS_LOGS)/check_lef.log; rm -f $(VIEWS_NETLISTS); exit 1)
	$(VIEWS_KLAYOUT) -r flow/views_read.py -rd cdl_file=$(VIEWS_DIR)/kanpur_sf.cdl \
	  > $(VIEWS_LOGS)/check_cdl.log 2>&1 || (tail -30 $(VIEWS_LOGS)/check_cdl.log; rm -f $(VIEWS_NETLISTS); exit 1)

# functional constraints for the timing model, without the board's driving cell
$(VIEWS_DIR)/kanpur_sf_func_model.sdc: constraints/kanpur_sf_func.sdc
	mkdir -p $(VIEWS_LOGS)
	grep -v '^ *set_driving_cell' $< > $@
	if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; rm -f $@; exit 1; fi

# parasitics and timing model, one session per corner
$(VIEWS_DIR)/kanpur_sf_%.spef $(VIEWS_DIR)/kanpur_sf_%.lib: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/kanpur_sf_func_model.sdc \
  $(VIEWS_DIR)/kanpur_sf.v $(VIEWS_DIR)/kanpur_sf.lef flow/views_corner.tcl flow/views_libs.tcl flow/views_check.tcl
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_RULES=$(VIEWS_RULES) VIEWS_CAPACITANCE=$(VIEWS_CAPACITANCE_$*) VIEWS_SDC=$(VIEWS_DIR)/kanpur_sf_func_model.sdc \
	  $(VIEWS_OPENROAD) flow/views_corner.tcl > $(VIEWS_LOGS)/corner_$*.log 2>&1 \
	  || (tail -30 $(VIEWS_LOGS)/corner_$*.log; rm -f $(VIEWS_DIR)/kanpur_sf_$*.spef $(VIEWS_DIR)/kanpur_sf_$*.lib; exit 1)
	$(VIEWS_ENV) VIEWS_CHECK=spef VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views_check.tcl \
	  > $(VIEWS_LOGS)/check_spef_$*.log 2>&1 \
	  || (tail -30 $(VIEWS_LOGS)/check_spef_$*.log; rm -f $(VIEWS_DIR)/kanpur_sf_$*.spef $(VIEWS_DIR)/kanpur_sf_$*.lib; exit 1)
	$(VIEWS_ENV) VIEWS_CHECK=liberty VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views_check.tcl \
	  > $(VIEWS_LOGS)/check_liberty_$*.log 2>&1 \
	  || (tail -30 $(VIEWS_LOGS)/check_liberty_$*.log; rm -f $(VIEWS_DIR)/kanpur_sf_$*.spef $(VIEWS_DIR)/kanpur_sf_$*.lib; exit 1)

# constraints per mode, as sign-off reads them; bist sources func beside it
$(VIEWS_DIR)/kanpur_sf_bist.sdc: $(VIEWS_DIR)/kanpur_sf_func.sdc

$(VIEWS_DIR)/kanpur_sf_%.sdc: constraints/kanpur_sf_%.sdc $(VIEWS_DIR)/kanpur_sf.v flow/views_check.tcl
	cp $< $@
	$(VIEWS_ENV) VIEWS_CHECK=sdc VIEWS_SDC=kanpur_sf_$*.sdc $(VIEWS_OPENROAD) flow/views_check.tcl \
	  > $(VIEWS_LOGS)/check_sdc_$*.log 2>&1 || (tail -30 $(VIEWS_LOGS)/check_sdc_$*.log; rm -f $@; exit 1)

# pad list, for the views and for the integration notes
$(VIEWS_DIR)/kanpur_sf_pinout.csv: $(FLOW_DIR)/final.odb flow/pinout.tcl
	mkdir -p $(VIEWS_LOGS)
	env FLOW_DIR=$(FLOW_DIR) PINOUT_FILE=$@ $(VIEWS_OPENROAD) flow/pinout.tcl > $(VIEWS_LOGS)/pinout.log 2>&1 \
	  || (tail -30 $(VIEWS_LOGS)/pinout.log; rm -f $@; exit 1)

pinout: $(FLOW_DIR)/final.odb
	env FLOW_DIR=$(FLOW_DIR) PINOUT_FILE=doc/pinout.csv $(VIEWS_OPENROAD) flow/pinout.tcl

# Each reading must fail once on a spoiled copy of its view. A copy holds
# links to the good views and one spoiled file.
VIEWS_SPOILED = $(VIEWS_DIR)/spoiled

define views_spoiled_copy
mkdir -p $(VIEWS_SPOILED)/$(1) && for file in $(abspath $(VIEWS_DIR))/kanpur_sf*; do ln -sf $$file $(VIEWS_SPOILED)/$(1)/; done \
  && rm -f $(VIEWS_SPOILED)/$(1)/$(2)
endef

define views_expect_failure
if $(2) > $(VIEWS_SPOILED)/$(1).log 2>&1; then echo "the $(1) reading passed a spoiled view"; exit 1; fi; \
  grep -h '^FAIL\|^Error\|^\[ERROR' $(VIEWS_SPOILED)/$(1).log | cut -c1-200
endef

.PHONY: views-case

views-case: views
	rm -rf $(VIEWS_SPOILED)
	$(call views_spoiled_copy,gds,kanpur_sf.gds)
	head -c 50000000 $(VIEWS_DIR)/kanpur_sf.gds > $(VIEWS_SPOILED)/gds/kanpur_sf.gds
	$(call views_expect_failure,gds,$(VIEWS_KLAYOUT) -r flow/views_read.py -rd gds_file=$(VIEWS_SPOILED)/gds/kanpur_sf.gds -rd keepout_file=$(FLOW_DIR)/keepout.txt)
	$(call views_spoiled_copy,cdl,kanpur_sf.cdl)
	sed 's/^.SUBCKT kanpur_sf /.SUBCKT kanpur_chip /' $(VIEWS_DIR)/kanpur_sf.cdl > $(VIEWS_SPOILED)/cdl/kanpur_sf.cdl
	$(call views_expect_failure,cdl,$(VIEWS_KLAYOUT) -r flow/views_read.py -rd cdl_file=$(VIEWS_SPOILED)/cdl/kanpur_sf.cdl)
	$(call views_spoiled_copy,netlist,kanpur_sf.v)
	sed '0,/ sg13g2_buf_4 /s// sg13g2_buf_5 /' $(VIEWS_DIR)/kanpur_sf.v > $(VIEWS_SPOILED)/netlist/kanpur_sf.v
	$(call views_expect_failure,netlist,env FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_SPOILED)/netlist VIEWS_CHECK=netlist VIEWS_NETLIST=kanpur_sf.v $(VIEWS_OPENROAD) flow/views_check.tcl)
	$(call views_spoiled_copy,netlist_pwr,kanpur_sf_pwr.v)
	sed '0,/\.VDD(VDD)/s//.VDD()/' $(VIEWS_DIR)/kanpur_sf_pwr.v > $(VIEWS_SPOILED)/netlist_pwr/kanpur_sf_pwr.v
	$(call views_expect_failure,netlist_pwr,env FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_SPOILED)/netlist_pwr VIEWS_CHECK=netlist VIEWS_NETLIST=kanpur_sf_pwr.v $(VIEWS_OPENROAD) flow/views_check.tcl)
	$(call views_spoiled_copy,lef,kanpur_sf.lef)
	awk '/^  PIN VDD$$/ {skip = 1} !skip {print} /^  END VDD$$/ {skip = 0}' $(VIEWS_DIR)/kanpur_sf.lef > $(VIEWS_SPOILED)/lef/kanpur_sf.lef
	$(call views_expect_failure,lef,env FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_SPOILED)/lef VIEWS_CHECK=lef $(VIEWS_OPENROAD) flow/views_check.tcl)
	$(call views_spoiled_copy,liberty,kanpur_sf_slow.lib)
	sed 's/pin("rdy")/pin("rdx")/' $(VIEWS_DIR)/kanpur_sf_slow.lib > $(VIEWS_SPOILED)/liberty/kanpur_sf_slow.lib
	$(call views_expect_failure,liberty,env FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_SPOILED)/liberty VIEWS_CHECK=liberty VIEWS_CORNER=slow $(VIEWS_OPENROAD) flow/views_check.tcl)
	$(call views_spoiled_copy,spef,kanpur_sf_slow.spef)
	awk '/^\*D_NET/ {count++; skip = (count % 50 == 0)} !skip {print} /^\*END/ {skip = 0}' $(VIEWS_DIR)/kanpur_sf_slow.spef > $(VIEWS_SPOILED)/spef/kanpur_sf_slow.spef
	$(call views_expect_failure,spef,env FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_SPOILED)/spef VIEWS_CHECK=spef VIEWS_CORNER=slow $(VIEWS_OPENROAD) flow/views_check.tcl)
	$(call views_spoiled_copy,sdc,kanpur_sf_func.sdc)
	(cat $(VIEWS_DIR)/kanpur_sf_func.sdc; echo 'set_load 5.0 [get_ports bus_ack_n]') > $(VIEWS_SPOILED)/sdc/kanpur_sf_func.sdc
	$(call views_expect_failure,sdc,env FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_SPOILED)/sdc VIEWS_CHECK=sdc VIEWS_SDC=kanpur_sf_func.sdc $(VIEWS_OPENROAD) flow/views_check.tcl)
