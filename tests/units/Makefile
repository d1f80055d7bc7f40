# Unit testbenches of the FP32 units and the slice datapath

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/slice_datapath
PYTHON ?= python3
VERILATOR := verilator --binary --timing -j 2 --threads 1 -Wno-fatal
PLATFORM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

FP32_RTL := $(ROOT)/rtl/common/fp32_mul.sv $(ROOT)/rtl/common/fp32_add.sv $(ROOT)/rtl/common/prefix_adder.sv \
            $(ROOT)/rtl/common/carry_save_adder.sv $(ROOT)/rtl/common/leading_zero_count.sv

DATAPATH_RTL := $(ROOT)/rtl/slice/slice_datapath_pkg.sv $(ROOT)/rtl/slice/slice_datapath.sv \
                $(ROOT)/rtl/slice/lane.sv $(ROOT)/rtl/slice/segment_tree.sv $(ROOT)/rtl/slice/accumulator.sv \
                $(FP32_RTL) $(ROOT)/rtl/common/clock_gate.sv $(ROOT)/rtl/common/x_bank.sv \
                $(ROOT)/sim/fakeram_256x128.sv

FP32_COUNT ?= 200000
DATAPATH_BEATS ?= 5000
SEED ?= 1

.PHONY: all lint fp32 fp32-negative datapath datapath-negative

all: lint fp32 fp32-negative datapath datapath-negative

# Lint every unit with three and four lanes; warnings in the kit's cell model are not ours
lint:
	@echo "lint: fp32_mul, fp32_add"
	verilator --lint-only -Wall --top-module fp32_mul $(FP32_RTL)
	verilator --lint-only -Wall --top-module fp32_add $(FP32_RTL)
	@for lanes in 4 3; do \
	  echo "lint: slice_datapath with $$lanes lanes"; \
	  verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps -GLANES=$$lanes --top-module slice_datapath \
	    $(DATAPATH_RTL) -v $(PLATFORM_CELLS) 2>&1 | grep '^%' | grep -v "$(FLOW_HOME)\|^%Error: Exiting" \
	    && exit 1 || true; \
	done
	@echo "lint: clean"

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

$(BUILD)/datapath4_obj/Vslice_datapath_tb $(BUILD)/datapath3_obj/Vslice_datapath_tb: slice_datapath_tb.sv $(DATAPATH_RTL)
	@mkdir -p $(dir $@)
	$(VERILATOR) --assert -GLANES=$(if $(findstring datapath3,$@),3,4) --top-module slice_datapath_tb \
	  -Mdir $(dir $@) $(ROOT)/rtl/slice/slice_datapath_pkg.sv slice_datapath_tb.sv $(DATAPATH_RTL) \
	  -v $(PLATFORM_CELLS) > $(dir $@)build.log

# Run three seeds with four lanes and one with three
datapath: $(BUILD)/datapath4_obj/Vslice_datapath_tb $(BUILD)/datapath3_obj/Vslice_datapath_tb
	@rm -f $(BUILD)/datapath.log
	@for run in 4:1 4:2 4:3 3:1; do \
	  lanes=$${run%%:*}; seed=$${run##*:}; \
	  echo "datapath: $$lanes lanes, seed $$seed"; \
	  $(PYTHON) make_datapath_cases.py $(BUILD)/datapath_commands.txt $(BUILD)/datapath_expected.txt \
	    --lanes $$lanes --beats $(DATAPATH_BEATS) --seed $$seed --special-percent $$((2 * seed)) || exit 1; \
	  $(BUILD)/datapath$${lanes}_obj/Vslice_datapath_tb +commands=$(BUILD)/datapath_commands.txt \
	    +expected=$(BUILD)/datapath_expected.txt | tee -a $(BUILD)/datapath.log | grep -v "^- "; \
	done
	@test $$(grep -c "^slice datapath.* 0 failed" $(BUILD)/datapath.log) -eq 4 || (echo "datapath: FAILED"; exit 1)

# Corrupt one expected result, and require the bench to report it
datapath-negative: $(BUILD)/datapath4_obj/Vslice_datapath_tb
	$(PYTHON) make_datapath_cases.py $(BUILD)/datapath_negative_commands.txt $(BUILD)/datapath_negative_expected.txt \
	  --beats 300 --seed $(SEED)
	sed -i '50s/.$$/e/' $(BUILD)/datapath_negative_expected.txt
	$(BUILD)/datapath4_obj/Vslice_datapath_tb +commands=$(BUILD)/datapath_negative_commands.txt \
	  +expected=$(BUILD)/datapath_negative_expected.txt | tee $(BUILD)/datapath_negative.log
	@grep -q "^slice datapath.* 1 failed" $(BUILD)/datapath_negative.log || (echo "datapath-negative: the corrupted result was not caught"; exit 1)
	@echo "datapath-negative: the corrupted result was caught"
