PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = slc_tag_engine
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/slc_tag_engine/orfs
export NUM_CORES ?= 4

# SOURCES
# The bank is a black box: its RTL is left out and the frontend takes the cell from the
# bank's timing view. A black box from the RTL would carry the bank's generate
# variables as parameters, which the view's cell lacks.
BANK_ONLY = $(wildcard $(PROJECT_ROOT)/rtl/bank_*.sv) \
            $(addprefix $(PROJECT_ROOT)/rtl/,tag_bank.sv sram_256x128.sv sram_32x46.sv)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/slc_pkg.sv \
                        $(filter-out $(BANK_ONLY) $(PROJECT_ROOT)/rtl/slc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/slc_tag_engine.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
BANK_VIEWS ?= $(PROJECT_ROOT)/build/tag_bank/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BANK_VIEWS)/tag_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(BANK_VIEWS)/tag_bank_slow.lib

# SYNTHESIS
# As for the bank: slow corner, no stock adder map, LVT first with SLVT under the cap.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform assigns this
# list after the design's configuration, so it is overridden here in full.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
