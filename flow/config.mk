# ORFS synthesis of the timer slice
export PLATFORM = asap7
export DESIGN_NAME = timer_slice
export DESIGN_NICKNAME = timer_slice

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Sources
# The RTL uses SystemVerilog packages, so slang reads it, with the package file first.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/timer_pkg.sv \
	$(filter-out %/timer_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Mapping
# LVT comes first, so flops and clock buffers are LVT. SLVT is open to the mapper and the resizer,
# and its share is reported after placement.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Hierarchy
# Every module keeps its name, so cells can be counted by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
