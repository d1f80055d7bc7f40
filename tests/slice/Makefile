# Slice unit testbench

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/slice_bench
PYTHON ?= python3
VERILATOR := verilator --binary --timing -j 2 --threads 1 -Wno-fatal
PLATFORM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SLICE_RTL := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/spmv_slice.json'))['files']))"))
SIM_MODELS := $(ROOT)/sim/fakeram_256x128.sv

TESTS := random_mix random_long short_rows rows4 column order_lane order_open order_entry order_rows order_bank reset
LANES3_TESTS := random_mix rows4 order_open

.PHONY: all lint bench lanes3 negative

all: lint bench lanes3 negative

# Lint the slice with four and three lanes; only the slice's own files are judged
lint:
	@for lanes in 4 3; do \
	  echo "lint: spmv_slice with $$lanes lanes"; \
	  verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps -GLANES=$$lanes --top-module spmv_slice \
	    $(SLICE_RTL) $(SIM_MODELS) -v $(PLATFORM_CELLS) 2>&1 | grep '^%' \
	    | grep 'rtl/slice/\(spmv_slice\|slice_queue\|slice_feeder\|slice_row_length\|slice_result_queue\)' \
	    | grep -v "scan_in\|xread_done" && exit 1 || true; \
	done
	@echo "lint: clean"

$(BUILD)/lanes4/Vspmv_slice_tb $(BUILD)/lanes3/Vspmv_slice_tb: spmv_slice_tb.sv $(SLICE_RTL)
	@mkdir -p $(dir $@)
	$(VERILATOR) -GLANES=$(if $(findstring lanes3,$@),3,4) --top-module spmv_slice_tb -Mdir $(dir $@) \
	  spmv_slice_tb.sv $(SLICE_RTL) $(SIM_MODELS) -v $(PLATFORM_CELLS) > $(dir $@)build.log 2>&1

bench: $(BUILD)/lanes4/Vspmv_slice_tb
	@for test in $(TESTS); do \
	  echo "bench: $$test"; \
	  $(BUILD)/lanes4/Vspmv_slice_tb +test=$$test > $(BUILD)/lanes4/$$test.log; \
	  grep "FIGURE\|BENCH" $(BUILD)/lanes4/$$test.log; \
	  grep -q "^BENCH PASS" $(BUILD)/lanes4/$$test.log && ! grep -q "BENCH FAIL\|BENCH ERROR" $(BUILD)/lanes4/$$test.log \
	    || { echo "bench: $$test FAILED"; exit 1; }; \
	done
	@echo "bench: all runs pass"

lanes3: $(BUILD)/lanes3/Vspmv_slice_tb
	@for test in $(LANES3_TESTS); do \
	  echo "lanes3: $$test"; \
	  $(BUILD)/lanes3/Vspmv_slice_tb +test=$$test > $(BUILD)/lanes3/$$test.log; \
	  grep -q "^BENCH PASS" $(BUILD)/lanes3/$$test.log && ! grep -q "BENCH FAIL\|BENCH ERROR" $(BUILD)/lanes3/$$test.log \
	    || { echo "lanes3: $$test FAILED"; exit 1; }; \
	done
	@echo "lanes3: all runs pass"

# Corrupt one expected result and require the bench to fail
negative: $(BUILD)/lanes4/Vspmv_slice_tb
	$(BUILD)/lanes4/Vspmv_slice_tb +test=random_mix +inject > $(BUILD)/lanes4/negative.log || true
	@grep -q "^BENCH FAIL" $(BUILD)/lanes4/negative.log || { echo "negative: the corrupted result was not caught"; exit 1; }
	@echo "negative: the corrupted result was caught"
