NUM_THREADS ?= 8
PYTHON ?= python3

.DEFAULT_GOAL := help

include flow/flow.mk
include tools/sim.mk
-include flow/backend.mk
include tools/checks.mk

.PHONY: help ci model-test cases

help:
	@echo "make ci            checks that every landing runs (about 20 minutes)"
	@echo "make place-pol     partition through global placement; place-top for the top"
	@echo "make bench         both testbenches in both simulators"
	@echo "make cases         regenerate the case files from the model"

ci:
	NUM_THREADS=$(NUM_THREADS) scripts/ci.sh

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py
