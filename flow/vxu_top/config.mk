# ===========================================================================
# config.mk  Cluster top synthesis settings for ORFS
# ===========================================================================

export DESIGN_NAME     = vxu_top
export DESIGN_NICKNAME = vxu_top
export PLATFORM        = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/pkg/vxu_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/vxu_top.sdc

# The slice is hardened on its own and placed as a block
export SYNTH_BLACKBOXES = vxu_slice

# Payload and load-buffer macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1066
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/vxu_top/synth_hook.tcl
