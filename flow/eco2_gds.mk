# Release 1.3 stream: merged and sealed as for 1.0, then the 1.2 fill copied
# in, but for the metal fill that the new wires need room from.
.PHONY: eco2-gds eco2-fill-case

ifeq ($(filter $(FLOW_DIR),$(RELEASE_FLOWS)),)

eco2-gds: $(ECO2_FLOW)/final.gds

STAMP_INPUTS_eco2_gds = flow/gds.py flow/eco2_fill.py
$(ECO2_FLOW)/final.gds: $(FLOW_STAMPS)/eco2_gds.sha1 $(ECO2_FLOW)/final.odb $(SPARE_FLOW)/final.gds
	mkdir -p $(ECO2_FLOW)/logs
	$(FLOW_KLAYOUT) -r flow/gds.py -rd flow_dir=$(ECO2_FLOW) -rd def_file=$(ECO2_FLOW)/final.def \
	  -rd gds_file=$(ECO2_FLOW)/merged.gds -rd keepout_file=$(ECO2_FLOW)/keepout.txt > $(ECO2_FLOW)/logs/gds.log 2>&1 \
	  || (tail -30 $(ECO2_FLOW)/logs/gds.log; exit 1)
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(ECO2_FLOW)/final.def); \
	$(FLOW_KIT_ENV) $(FLOW_KLAYOUT) -n sg13g2 -r $(FLOW_KIT_SCRIPTS)/sealring.py \
	  -rd input=$(ECO2_FLOW)/merged.gds -rd output=$(ECO2_FLOW)/sealed.gds -rd width=$$die -rd height=$$die \
	  >> $(ECO2_FLOW)/logs/gds.log 2>&1 || (tail -30 $(ECO2_FLOW)/logs/gds.log; exit 1)
	$(FLOW_KLAYOUT) -r flow/eco2_fill.py -rd old_final_file=$(SPARE_FLOW)/final.gds \
	  -rd old_merged_file=$(SPARE_FLOW)/merged.gds -rd new_sealed_file=$(ECO2_FLOW)/sealed.gds \
	  -rd output_file=$@ >> $(ECO2_FLOW)/logs/gds.log 2>&1 \
	  || (rm -f $@; tail -30 $(ECO2_FLOW)/logs/gds.log; exit 1)

# The 1.2 sealed stream, which holds no fill, given as the old final stream
# must fail.
eco2-fill-case: $(SPARE_FLOW)/final.gds
	mkdir -p $(ECO2_DIR)/fill_case
	if $(FLOW_KLAYOUT) -r flow/eco2_fill.py -rd old_final_file=$(SPARE_FLOW)/sealed.gds \
	  -rd old_merged_file=$(SPARE_FLOW)/merged.gds -rd new_sealed_file=$(SPARE_FLOW)/sealed.gds \
	  -rd output_file=$(ECO2_DIR)/fill_case/final.gds > $(ECO2_DIR)/fill_case/fill.log 2>&1; then \
	  echo "the fill copy passed an old stream without fill"; exit 1; fi
	grep '^FAIL' $(ECO2_DIR)/fill_case/fill.log

endif
