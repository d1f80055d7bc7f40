# Engine testbench with three lanes a slice

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/engine_bench/lanes3
PYTHON ?= python3
VERILATOR := verilator --binary --timing -j 4 --threads 1 -Wno-fatal --timescale 1ns/1ps
DESIGN := $(ROOT)/designs/spmv_engine.json
ENGINE_RTL := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))"))
BENCH := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['bench']['files']))"))
PLATFORM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MODELS := $(ROOT)/sim/fakeram_256x128.sv $(ROOT)/sim/fakeram7_256x32.sv
TESTS := workload short backpressure reload

.PHONY: lanes3

# Copy the bench with LANES = 3 passed to the engine and the cases of tests/cases/lanes3.
# Sign-off's bench runs the engine at its default parameters, so the override lives only in this copy.
$(BUILD)/spmv_engine_tb.sv: $(ROOT)/tb/spmv_engine_tb.sv
	@mkdir -p $(BUILD)
	sed -e 's/^  localparam int LANES = 4;/  localparam int LANES = 3;/' \
	    -e 's/^  spmv_engine dut (/  spmv_engine #(.LANES(LANES)) dut (/' \
	    -e 's|folder = {"tests/cases/", name, "/"};|folder = {"tests/cases/lanes3/", name, "/"};|' $< > $@.tmp
	@for edit in 'localparam int LANES = 3;' 'spmv_engine #(.LANES(LANES)) dut (' '"tests/cases/lanes3/"'; do \
	  grep -qF "$$edit" $@.tmp || { echo "lanes3: the bench copy lacks '$$edit'"; rm -f $@.tmp; exit 1; }; \
	done
	mv $@.tmp $@

$(BUILD)/Vspmv_engine_tb: $(BUILD)/spmv_engine_tb.sv $(ENGINE_RTL) $(SIM_MODELS) $(BENCH)
	$(VERILATOR) --top-module spmv_engine_tb -Mdir $(BUILD)/obj $(SIM_MODELS) $(ENGINE_RTL) \
	  $(filter-out %/spmv_engine_tb.sv,$(BENCH)) $(BUILD)/spmv_engine_tb.sv -v $(PLATFORM_CELLS) > $(BUILD)/build.log 2>&1 \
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
