# Polmont-SPMV build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: all check check-function check-lanes3 check-early check-floorplan check-place check-place-bad check-four-state check-four-state-bad signoff views clean help

all: check

help:
	@echo "make check      CI checks: lock, design, bench, mutants, bench at three lanes, slice flow to global placement, early sign-off, floorplan check"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make slice-place / engine-place   flow of one level through placement"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off and the project's own checks"
	@echo "make views      hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"

include model/model.mk
include flow/spmv_slice.mk
-include flow/spmv_engine.mk
-include scripts/checks.mk

# function checks on both levels
check-function: check-function-slice check-function-engine

check-function-slice:
	$(SIGNOFF) run signoff/spmv_slice.toml --only lock,design,bench -j 2 --out build/signoff/ci_slice_function

check-function-engine:
	$(SIGNOFF) run signoff/spmv_engine.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_engine_function

# placement gate: legal cells and macros, every supply pin on a net, one grid a supply
check-place: $(SLICE_RESULTS)/3_place.odb
	DATABASE=$(SLICE_RESULTS)/3_place.odb openroad -no_splash -exit flow/ci/place_checks.tcl

check-place-bad: $(SLICE_RESULTS)/3_place.odb
	mkdir -p build/ci
	DATABASE=$(SLICE_RESULTS)/3_place.odb BAD_DATABASE=build/ci/place_bad.odb \
		openroad -no_splash -exit tests/cases/place_checks_bad/make_bad.tcl
	! DATABASE=build/ci/place_bad.odb openroad -no_splash -exit flow/ci/place_checks.tcl

# early sign-off: the slice's placed database, the engine's synthesized netlist
# The engine's synthesis reads the slice's abstract, written from the placed slice first.
check-early: $(SLICE_RESULTS)/3_place.odb
	$(MAKE) engine-slice-abstract
	$(MAKE) engine-synth
	$(SIGNOFF) run signoff/spmv_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j 4 --out build/signoff/ci_slice_early
	$(SIGNOFF) run signoff/spmv_engine.toml --early $(ENGINE_BUILD)/synth.v -D slice_views=$(ENGINE_SLICE_VIEWS_DIR) \
		-j 4 --out build/signoff/ci_engine_early

check-floorplan: slice-check check-place

# engine bench with three lanes a slice
check-lanes3:
	$(MAKE) -C tests/engine lanes3

# four-state reset run in Icarus
check-four-state:
	bash scripts/four_state_check.sh

check-four-state-bad:
	! bash scripts/four_state_check.sh tests/cases/four_state_undriven

check: model-test check-four-state check-function check-lanes3 check-floorplan check-early

# every level to GDS, then sign-off and the project's own checks
# The engine's rules name the slice's views when make reads them, so the engine is made by a
# second make once the routed slice and its views exist; the slice abstract step between them
# gives the engine's floorplan the routed slice's cell and RAM area.
signoff:
	$(MAKE) slice-final-result slice-views
	$(MAKE) engine-slice-abstract
	$(MAKE) engine-final
	$(SIGNOFF) run signoff/spmv_slice.toml -D slice_result=$(SLICE_FINAL) --out build/signoff/spmv_slice
	$(SIGNOFF) run signoff/spmv_engine.toml -D slice_result=$(SLICE_FINAL) --out build/signoff/spmv_engine
	$(MAKE) -k own-checks

# hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC
views:
	$(MAKE) slice-views
	$(MAKE) engine-slice-abstract
	$(MAKE) engine-final engine-views

clean:
	rm -rf build/*
