# DESIGN
RTG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = rtg
export DESIGN_NICKNAME = rtg
export PLATFORM = asap7
export PLATFORM_DIR ?= $(RTG_ROOT)/build/tech/asap7

NUM_BANKS ?= 2
export FLOW_VARIANT ?= banks$(NUM_BANKS)
export VERILOG_TOP_PARAMS = NUM_BANKS $(NUM_BANKS)

# Package first, then every other unit; the macro model under sim/ stays out.
RTG_SOURCES ?= $(RTG_ROOT)/rtl/rtg_pkg.sv $(filter-out %/rtg_pkg.sv,$(sort $(wildcard $(RTG_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTG_SOURCES)
export SDC_FILE = $(RTG_ROOT)/flow/rtg_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
# WC Liberty for mapping. LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang

# Skips Yosys's generic ABC pass ahead of the flow's own mapping to cells. On the
# RTL of run R7, synthesis without it gave 2,333 fewer cells (119,043) but 143 ps of
# worst core_clk slack against 200 ps, unplaced at SS.
export SYNTH_ARGS = -noabc

# Adders come from the flow's parallel-prefix map, not from the platform's full
# and half adder cells.
export ADDER_MAP_FILE =

# Every module stays a level of the netlist, however small. Flat synthesis merges
# equal registers across units.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(RTG_ROOT)/flow/synth_canonicalize.tcl
