PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = tag_bank
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/tag_bank/orfs
export NUM_CORES ?= 4

# SOURCES
BANK_RTL = slc_pkg.sv clock_gate.sv sync_2ff.sv sram_256x128.sv sram_32x46.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/,$(BANK_RTL)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank_*.sv)) \
                        $(PROJECT_ROOT)/rtl/tag_bank.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/tag_bank.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# SYNTHESIS
# Slow corner for mapping. The stock adder map (FAx1, HAxp5) and ABC's area script
# give slow arithmetic at this clock. LVT comes first, so flops and clock buffers are
# LVT, and SLVT stays available to ABC and repair under the 25% cap.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform assigns this
# list after the design's configuration, so it is overridden here in full.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
