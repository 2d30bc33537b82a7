# sib_top synthesis of the C stepping's RTL, with the released settings

C_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
C_FILES := $(wildcard $(C_ROOT)/rtl_c/*.sv)

# Sources: the released set with the files of rtl_c in place of their namesakes
TOP_RTL := $(sort $(filter-out $(C_ROOT)/rtl/common/sib_bank_ram.sv $(C_ROOT)/rtl/common/sib_part_%.sv, \
                               $(wildcard $(C_ROOT)/rtl/common/*.sv)) \
                  $(filter-out $(patsubst $(C_ROOT)/rtl_c/%,$(C_ROOT)/rtl/top/%,$(C_FILES)), \
                               $(wildcard $(C_ROOT)/rtl/top/*.sv)) \
                  $(C_FILES))

include $(C_ROOT)/flow/sib_top/config.mk
