# ============================================================================
# config.mk -- OpenROAD-flow-scripts settings for Polecat-MS
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PROJECT_ROOT       := $(abspath $(dir $(DESIGN_CONFIG))..)

export PLATFORM           = asap7
export DESIGN_NAME        = polecat_ms
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE          ?= $(PROJECT_ROOT)/constraints/func.sdc

# Both memories come from the kit. The 1R1W macro has no layout there.
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY    = fake.*

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT comes first, so flip-flops and clock buffers are LVT. Synthesis maps
# SLVT only in the units listed here, which keeps SLVT well under 32% of
# cells and leaves room for timing repair after placement.
export ASAP7_USE_VT       = LVT RVT SLVT
export SLVT_UNITS         = u_input u_steer
export CORNER             = WC

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(PROJECT_ROOT)/flow/synth.tcl

# Every unit stays a module, so power can be reported per unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map and the early ABC pass give slow ripple logic at
# this size, so adders go through the Kogge-Stone carry map instead.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
