export DESIGN_NAME = kanpur_sf
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
SRAM_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export WORK_HOME = $(PROJECT_ROOT)/$(or $(FLOW_DIR),build/flow)/orfs
export NUM_CORES ?= 8

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# Arrays stay registers. As inferred memories, synthesis widened the
# conflict history of the bus receiver to 2 words of 108 bits, and its
# registers lost the names that pair them with the RTL's.
export SYNTH_SLANG_ARGS = --no-implicit-memories
FLOW_SDC ?= $(PROJECT_ROOT)/constraints/kanpur_sf_func.sdc
export SDC_FILE = $(abspath $(FLOW_SDC))

# macros and pads
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_REF)/lef/$(m).lef) \
  $(IO_REF)/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib) \
  $(IO_REF)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_REF)/lib/$(m)_fast_1p32V_m55C.lib) \
  $(IO_REF)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_REF)/lib/$(m)_typ_1p20V_25C.lib) \
  $(IO_REF)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_REF)/gds/$(m).gds) \
  $(IO_REF)/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds

# synthesis at the slow corner, where the targets are set
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
export ABC_CLOCK_PERIOD_IN_PS = 7500
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1

# pads would otherwise serve abc as buffers
export DONT_USE_CELLS = sg13g2_IOPad*
