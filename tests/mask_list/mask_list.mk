MASK_LIST_DIR ?= build/eco2/mask_list
MASK_LIST_OLD ?= $(SPARE_FLOW)/final.gds
MASK_LIST_NEW ?= $(ECO2_FLOW)/final.gds
MASK_LIST_DIGESTS ?= eco/release_1_2_layers.csv
MASK_LIST_CPUS ?= $(FLOW_CPUS)
MASK_LIST_THREADS ?= 3
MASK_LIST_KLAYOUT = taskset -c $(MASK_LIST_CPUS) env time -f 'elapsed %e s, peak %M kB' klayout -b
MASK_LIST_1_0 ?= build/flow/final.gds
MASK_LIST_1_1 ?= $(ECO_FLOW)/final.gds

.PHONY: mask-list mask-list-case layer-digests-1-2

# The streams are not prerequisites, so that a check never starts a rebuild
# of a release. A missing stream fails the check.

# layer xor of the 1.3 stream against the 1.2 stream, after the 1.2 base
# layers are found equal to the released ones
mask-list:
	mkdir -p $(MASK_LIST_DIR)
	set -o pipefail; $(MASK_LIST_KLAYOUT) -r flow/mask_list.py -rd old_stream=$(MASK_LIST_OLD) -rd new_stream=$(MASK_LIST_NEW) \
	  -rd digest_file=$(MASK_LIST_DIGESTS) -rd csv_file=$(MASK_LIST_DIR)/mask_list.csv \
	  -rd xor_file=$(MASK_LIST_DIR)/mask_list_xor.gds -rd threads=$(MASK_LIST_THREADS) 2>&1 | tee $(MASK_LIST_DIR)/mask_list.log

# digests of the rebuilt 1.2 stream against the committed ones
# The header line names the stream, so the comparison starts below it.
layer-digests-1-2:
	mkdir -p $(MASK_LIST_DIR)
	$(MASK_LIST_KLAYOUT) -r flow/layer_digests.py -rd stream=$(SPARE_FLOW)/final.gds \
	  -rd digest_file=$(MASK_LIST_DIR)/release_1_2_layers.csv -rd threads=$(MASK_LIST_THREADS)
	diff <(tail -n +2 $(MASK_LIST_DIGESTS)) <(tail -n +2 $(MASK_LIST_DIR)/release_1_2_layers.csv) \
	  || { echo "FAIL the 1.2 stream's layer digests differ from $(MASK_LIST_DIGESTS)"; exit 1; }
	echo "the 1.2 stream's layer digests equal $(MASK_LIST_DIGESTS)"

# bad cases
# The 1.1 ECO added and removed cells, so 1.0 against 1.1 must fail on base
# layers with the 1.0 stream's own digests, and must stop at the digest check
# with the 1.2 digests. A missing stream must fail as well.
define mask_list_case
if $(MASK_LIST_KLAYOUT) -r flow/mask_list.py -rd old_stream=$(2) -rd new_stream=$(3) -rd digest_file=$(4) \
  -rd csv_file=$(MASK_LIST_DIR)/$(1).csv -rd threads=$(MASK_LIST_THREADS) > $(MASK_LIST_DIR)/$(1).log 2>&1; then \
  tail -5 $(MASK_LIST_DIR)/$(1).log; echo "the mask list passed the case $(1)"; exit 1; fi; \
  grep -q '^FAIL $(5)' $(MASK_LIST_DIR)/$(1).log || { tail -5 $(MASK_LIST_DIR)/$(1).log; echo "the case $(1) did not fail on $(5)"; exit 1; }; \
  ! grep '^FAIL' $(MASK_LIST_DIR)/$(1).log | grep -v '^FAIL $(5)' || { echo "the case $(1) failed on more than $(5)"; exit 1; }; \
  grep '^FAIL' $(MASK_LIST_DIR)/$(1).log
endef

mask-list-case:
	mkdir -p $(MASK_LIST_DIR)
	$(MASK_LIST_KLAYOUT) -r flow/layer_digests.py -rd stream=$(MASK_LIST_1_0) \
	  -rd digest_file=$(MASK_LIST_DIR)/release_1_0_layers.csv -rd threads=$(MASK_LIST_THREADS)
	! diff -q <(tail -n +2 $(MASK_LIST_DIGESTS)) <(tail -n +2 $(MASK_LIST_DIR)/release_1_0_layers.csv) > /dev/null \
	  || { echo "the 1.0 stream's digests equal $(MASK_LIST_DIGESTS)"; exit 1; }
	$(call mask_list_case,case_1_0_1_1,$(MASK_LIST_1_0),$(MASK_LIST_1_1),$(MASK_LIST_DIR)/release_1_0_layers.csv,base layer differs)
	$(call mask_list_case,case_1_0_digests,$(MASK_LIST_1_0),$(MASK_LIST_1_1),$(MASK_LIST_DIGESTS),base digest)
	$(call mask_list_case,case_missing_stream,$(MASK_LIST_1_0),$(MASK_LIST_DIR)/missing.gds,$(MASK_LIST_DIGESTS),cannot read)
