CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# Every setting is the block's own.
include $(CASE_DIR)/../../../../flow/config.mk

# DESIGN
export DESIGN_NAME = rtg_sram_pair
export DESIGN_NICKNAME = sram_pair
export FLOW_VARIANT = base
export VERILOG_TOP_PARAMS =
export VERILOG_FILES = $(RTG_ROOT)/rtl/rtg_pkg.sv $(RTG_ROOT)/rtl/rtg_sram_128x64.sv \
	$(RTG_ROOT)/rtl/rtg_reciprocal.sv $(RTG_ROOT)/rtl/rtg_icrc.sv $(CASE_DIR)/rtg_sram_pair.sv
export SDC_FILE = $(CASE_DIR)/sram_pair.sdc
