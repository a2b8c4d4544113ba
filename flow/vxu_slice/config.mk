# ===========================================================================
# config.mk  Slice synthesis settings for ORFS
# ===========================================================================

export DESIGN_NAME     = vxu_slice
export DESIGN_NICKNAME = vxu_slice
export PLATFORM        = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/pkg/vxu_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/vxu_slice.sdc

# Register-file macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export CORNER                 = WC
# ABC put 35% of the slice's cells in SLVT against a limit of 32%, so
# synthesis maps to LVT and RVT and SLVT is left to timing repair
export ASAP7_USE_VT           = LVT RVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1066
