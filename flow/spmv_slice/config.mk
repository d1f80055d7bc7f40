# spmv_slice flow settings
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PLATFORM = asap7
export DESIGN_NAME = spmv_slice
export DESIGN_NICKNAME = spmv_slice

# Design sources
SLICE_RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/designs/spmv_slice.json))
export VERILOG_FILES = $(SLICE_RTL_FILES)
export SLICE_LANES = 4
export VERILOG_TOP_PARAMS = LANES $(SLICE_LANES) SCAN_CHAINS 8
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Constraints
# The flow times the functional mode with the test controls free, so that
# shift paths through the scan muxes also get repaired.
export LEVEL_SDC = $(PROJECT_DIR)/constraints/spmv_slice.func.sdc
export SDC_FILE = $(PROJECT_DIR)/flow/spmv_slice/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export CLOCK_GATE_MIN_FLOPS = 2

# Floorplan and placement
include $(PROJECT_DIR)/flow/spmv_slice/layout.mk
