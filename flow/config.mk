# ORFS settings for synthesis

export DESIGN_NAME = veu_slice
export PLATFORM = asap7
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/veu_slice.sdc
export SYNTH_HDL_FRONTEND = slang

# Flops and clock buffers come from the first Vt named. ABC maps for delay
# and took SLVT for 41% of the cells, over the 35% allowed, so synthesis
# gets LVT and RVT only and timing repair swaps to SLVT where it must.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1162.5

# The stock full-adder map and ABC inside the coarse passes give slow
# arithmetic at this clock, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flat synthesis. Keeping the units as modules stopped constants at their
# boundaries (tie cells with hundreds of loads in the FMA's adder tree) and
# gave 16% more cell area with less slack.
export SYNTH_HIERARCHICAL = 0

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
