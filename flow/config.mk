# ============================================================================
# config.mk : ORFS synthesis settings for Nueces-MJU
# ============================================================================

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = mju
export DESIGN_NICKNAME = mju
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)

export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
# mju (revision A) or mju_fast (the 1 GHz grade)
CONFIG ?= mju
export SDC_FILE           = $(PROJECT_ROOT)/constraints/$(CONFIG)_func.sdc

LANES ?= 3
export VERILOG_TOP_PARAMS = LANES $(LANES)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

MACROS      = fakeregfile_128x64 fakeram7_256x32 fakeram_256x64
MACRO_VIEWS = $(FLOW_HOME)/platforms/asap7

export ADDITIONAL_LEFS  = $(foreach macro,$(MACROS),$(MACRO_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACROS),$(MACRO_VIEWS)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT is named first, so flops, ties and clock buffers come out LVT. SLVT is
# left to timing repair, which keeps it under the 25% cap.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = $(if $(filter mju_fast,$(CONFIG)),1000,1176)

# The stock adder map (FAx1, HAxp5) and ABC inside synth give slow carry
# chains at this clock.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
