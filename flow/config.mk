# avellino_rfa synthesis settings

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

export PLATFORM          = asap7
export DESIGN_NAME       = avellino_rfa
export DESIGN_NICKNAME   = avellino_rfa

# Sources
export VERILOG_FILES    ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE          = $(PROJECT_ROOT)/constraints/avellino_rfa_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                           $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                           $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY   = fake.*

# Map at the slow corner, since the platform default is the fast one
export CORNER            = WC

# LVT comes first, so flops and clock buffers are LVT and SLVT is used only where ABC needs it
export ASAP7_USE_VT      = LVT RVT SLVT

# Map adders and the rest of the logic by ABC for delay, without the FAx1 and HAxp5 adder map
export ADDER_MAP_FILE    =
export SYNTH_ARGS        = -noabc
export ABC_AREA          = 0

export SYNTH_HIERARCHICAL = 0
