# spmv_engine synthesis settings
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PLATFORM = asap7
export DESIGN_NAME = spmv_engine
export DESIGN_NICKNAME = spmv_engine

# Design sources, with the slice as a black box
ENGINE_RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                    $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv))
export VERILOG_FILES = $(ENGINE_RTL_FILES)
export SYNTH_BLACKBOXES = spmv_slice

# Macros: y RAMs and the slice's abstract
ENGINE_SLICE_LEF ?= $(PROJECT_DIR)/build/spmv_engine/slice/spmv_slice.lef
ENGINE_SLICE_LIB ?= $(PROJECT_DIR)/build/spmv_engine/slice/spmv_slice_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ENGINE_SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(ENGINE_SLICE_LIB)

# Constraints
export ENGINE_SDC = $(PROJECT_DIR)/constraints/spmv_engine.func.sdc
export SDC_FILE = $(PROJECT_DIR)/flow/spmv_engine/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export CLOCK_GATE_MIN_FLOPS = 2
