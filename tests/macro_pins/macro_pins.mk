MACRO_PINS_DIR ?= build/macro_pins
MACRO_PINS_DB ?= $(FLOW_DIR)/groute.odb
MACRO_PINS_OPENROAD = env FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=2 FLOW_SDC=constraints/kanpur_sf_func.sdc \
  DB=$(MACRO_PINS_DB) env time -f 'elapsed %e s' openroad -exit -no_init -threads 2

.PHONY: macro-pins macro-pins-case

# macro input pins in the macro's own slew measure, at global route
macro-pins: $(MACRO_PINS_DB)
	mkdir -p $(MACRO_PINS_DIR)
	$(MACRO_PINS_OPENROAD) tests/macro_pins/macro_pins.tcl > $(MACRO_PINS_DIR)/macro_pins.log 2>&1 \
	  || (tail -30 $(MACRO_PINS_DIR)/macro_pins.log; exit 1)
	grep '^PASS\|^elapsed' $(MACRO_PINS_DIR)/macro_pins.log

# The check must fail with the drivers set back to drive strength 1, and
# the sizing step must fail on a target that no size reaches.
macro-pins-case: $(MACRO_PINS_DB)
	mkdir -p $(MACRO_PINS_DIR)
	if env SPOIL_DRIVERS=1 $(MACRO_PINS_OPENROAD) tests/macro_pins/macro_pins.tcl \
	  > $(MACRO_PINS_DIR)/spoiled.log 2>&1; then \
	  echo "the macro pin check passed drivers of drive strength 1"; exit 1; fi
	grep '^FAIL macro pins' $(MACRO_PINS_DIR)/spoiled.log
	if $(MACRO_PINS_OPENROAD) tests/cases/macro_pin_target.tcl > $(MACRO_PINS_DIR)/target.log 2>&1; then \
	  echo "the macro pin step met a target of 0.1 ns"; exit 1; fi
	grep '^macro pin drivers:.*over 0.100 ns' $(MACRO_PINS_DIR)/target.log
