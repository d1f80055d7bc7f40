# Unit testbenches of the FP32 units and the slice datapath

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/slice_datapath
PYTHON ?= python3
VERILATOR := verilator --binary --timing -j 2 --threads 1 -Wno-fatal
PLATFORM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

FP32_RTL := $(ROOT)/rtl/common/fp32_mul.sv $(ROOT)/rtl/common/fp32_add.sv \
            $(ROOT)/rtl/common/carry_save_adder.sv $(ROOT)/rtl/common/leading_zero_count.sv

FP32_COUNT ?= 200000
SEED ?= 1

.PHONY: all lint fp32 fp32-negative

all: lint fp32 fp32-negative

lint:
	@echo "lint: fp32_mul, fp32_add"
	verilator --lint-only -Wall --top-module fp32_mul $(FP32_RTL)
	verilator --lint-only -Wall --top-module fp32_add $(FP32_RTL)

$(BUILD)/fp32_obj/Vfp32_units_tb: fp32_units_tb.sv $(FP32_RTL)
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module fp32_units_tb -Mdir $(BUILD)/fp32_obj fp32_units_tb.sv $(FP32_RTL) > $(BUILD)/fp32_build.log

fp32: $(BUILD)/fp32_obj/Vfp32_units_tb
	$(PYTHON) make_fp32_vectors.py $(BUILD)/fp32_vectors.txt --count $(FP32_COUNT) --seed $(SEED)
	$(BUILD)/fp32_obj/Vfp32_units_tb +vectors=$(BUILD)/fp32_vectors.txt +seed=$(SEED) | tee $(BUILD)/fp32.log
	@grep -q "^fp32 units: [0-9]* passed, 0 failed" $(BUILD)/fp32.log || (echo "fp32: FAILED"; exit 1)

# Corrupt one expected sum and one expected product, and require the bench to report both
fp32-negative: $(BUILD)/fp32_obj/Vfp32_units_tb
	$(PYTHON) make_fp32_vectors.py $(BUILD)/fp32_negative.txt --count 2000 --seed $(SEED)
	sed -i '1000s/.$$/f/; 1500s/^\(\S* \S* \)./\1f/' $(BUILD)/fp32_negative.txt
	$(BUILD)/fp32_obj/Vfp32_units_tb +vectors=$(BUILD)/fp32_negative.txt +seed=$(SEED) | tee $(BUILD)/fp32_negative.log
	@grep -q "^fp32 units: [0-9]* passed, 2 failed" $(BUILD)/fp32_negative.log || (echo "fp32-negative: the corrupted vectors were not caught"; exit 1)
	@echo "fp32-negative: both corrupted vectors caught"
