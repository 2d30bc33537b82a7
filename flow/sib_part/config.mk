# sib_part synthesis settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PLATFORM_LEF_DIR = $(PLATFORM_DIR)/lef
PLATFORM_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

export PLATFORM = asap7
export DESIGN_NAME = sib_part
export DESIGN_NICKNAME = sib_part

# Sources
PART_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/sib_clock_gate.sv \
                              $(PROJECT_ROOT)/rtl/common/sib_bank_ram.sv \
                              $(PROJECT_ROOT)/rtl/common/sib_part_*.sv \
                              $(PROJECT_ROOT)/rtl/part/*.sv))
export VERILOG_FILES = $(PART_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/sib_part.sdc
export ABC_CLOCK_PERIOD_IN_PS = 952

# Bank macros
export ADDITIONAL_LEFS = $(PLATFORM_LEF_DIR)/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIB_DIR)/fakeram_256x128.lib

# Mapping at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# The platform assigns DONT_USE_CELLS after this file is read, so the list is overridden here.
# DFFHQx4 has no scan twin, and SLVT cells are kept out of mapping so that repair adds them only where needed.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL
export DONT_USE_CELLS
