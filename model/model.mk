# Reference model and test cases

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) $(MODEL_DIR)/make_cases.py

model-test:
	$(PYTHON) $(MODEL_DIR)/test_model.py
