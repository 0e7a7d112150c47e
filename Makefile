# Conure-NSU: simulation, checks, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := nsu_cluster nsu_feed conure_nsu

.PHONY: help ci generated model-test bench lock-design early-all

help:
	@echo "make ci          what CI runs (the README's test command)"
	@echo "make bench       the top-level testbench on the RTL, every run"
	@echo "make model-test  the reference model's own checks"

build:
	mkdir -p build

# generated sources, compared with what is committed
generated: | build
	$(PYTHON) scripts/gen_sigmoid.py --check rtl/nsu_sigmoid_table.sv
	$(PYTHON) model/gen_cases.py --check tests/cases

model-test:
	$(PYTHON) model/test_model.py

bench: | build
	tests/unit/run_bench.sh

# sign-off function checks of every level, each in its own folder
lock-design: | build
	$(SIGNOFF) lock
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff-ci/$$level-function; \
	done

-include flow/flow.mk

ci: generated model-test lock-design ci-flow early-all floorplan-check
