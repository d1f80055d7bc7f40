# Engine testbench with three lanes a slice

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/engine_bench/lanes3
PYTHON ?= python3
VERILATOR := verilator --binary --timing -j 4 --threads 1 -Wno-fatal --timescale 1ns/1ps
DESIGN := $(ROOT)/designs/spmv_engine.json
CONFIG := $(ROOT)/rtl/common/spmv_config_pkg.sv
ENGINE_RTL := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))"))
BENCH := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['bench']['files']))"))
PLATFORM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MODELS := $(ROOT)/sim/fakeram_256x128.sv $(ROOT)/sim/fakeram7_256x32.sv
TESTS := workload short backpressure reload

.PHONY: lanes3

# Copy the size package with LANES = 3, which the engine, its slices and the bench all read
$(BUILD)/spmv_config_pkg.sv: $(CONFIG)
	@mkdir -p $(BUILD)
	sed 's/^  localparam int LANES = 4;/  localparam int LANES = 3;/' $< > $@.tmp
	@grep -q '^  localparam int LANES = 3;' $@.tmp || { echo "lanes3: the package copy does not set LANES = 3"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(BUILD)/Vspmv_engine_tb: $(BUILD)/spmv_config_pkg.sv $(ENGINE_RTL) $(SIM_MODELS) $(BENCH)
	$(VERILATOR) --top-module spmv_engine_tb -Mdir $(BUILD)/obj $(BUILD)/spmv_config_pkg.sv \
	  $(filter-out $(CONFIG),$(ENGINE_RTL)) $(SIM_MODELS) $(BENCH) -v $(PLATFORM_CELLS) > $(BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/build.log; exit 1; }
	cp $(BUILD)/obj/Vspmv_engine_tb $@

# Run each test from the project's root, where the bench finds tests/cases
lanes3: $(BUILD)/Vspmv_engine_tb
	@cd $(ROOT) && for test in $(TESTS); do \
	  echo "lanes3: $$test"; \
	  timeout 600 $(BUILD)/Vspmv_engine_tb +test=$$test > $(BUILD)/$$test.log 2>&1; \
	  grep "FIGURE nz_per_cycle\|BENCH" $(BUILD)/$$test.log; \
	  grep -q "^BENCH PASS" $(BUILD)/$$test.log && ! grep -q "BENCH FAIL\|BENCH ERROR" $(BUILD)/$$test.log \
	    || { echo "lanes3: $$test FAILED, log in $(BUILD)/$$test.log"; exit 1; }; \
	done
	@echo "lanes3: all runs pass"
