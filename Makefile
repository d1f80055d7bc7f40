# Polmont-SPMV build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: all check check-function check-early check-floorplan signoff views clean help

all: check

help:
	@echo "make check      CI checks: lock, design, bench, mutants, slice flow to global placement, early sign-off, floorplan check"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make slice-place / engine-place   flow of one level through placement"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off and the project's own checks"
	@echo "make views      hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"

include model/model.mk
include flow/spmv_slice.mk
-include flow/spmv_engine.mk
-include scripts/checks.mk

# function checks on both levels
check-function:
	$(SIGNOFF) run signoff/spmv_slice.toml --only lock,design,bench --out build/signoff/ci_slice_function
	$(SIGNOFF) run signoff/spmv_engine.toml --only lock,design,bench,mutants --out build/signoff/ci_engine_function

check: model-test check-function check-early check-floorplan

clean:
	rm -rf build/*
