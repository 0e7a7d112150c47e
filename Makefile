# Conure-NSU: simulation, checks, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := nsu_cluster nsu_feed conure_nsu

.PHONY: help ci generated model-test bench function early-all

help:
	@echo "make ci          what CI runs (the README's test command)"
	@echo "make bench       the top-level testbench on the RTL, every run"
	@echo "make model-test  the reference model's own checks"

build:
	mkdir -p build

# generated sources, compared with what is committed
generated: | build
	$(PYTHON) scripts/gen_sigmoid.py -o build/nsu_sigmoid_table.sv
	cmp build/nsu_sigmoid_table.sv rtl/nsu_sigmoid_table.sv
	$(PYTHON) model/gen_cases.py --check > build/gen_cases.log

model-test:
	$(PYTHON) model/test_model.py

bench: | build
	tests/unit/run_bench.sh

# sign-off function checks of every level, each in its own folder; mutants at the top
function: | build
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/conure_nsu.toml --only lock,design,bench,mutants -j 8 --out build/signoff-ci/conure_nsu-function
	$(SIGNOFF) run signoff/nsu_cluster.toml --only lock,design,bench --out build/signoff-ci/nsu_cluster-function
	$(SIGNOFF) run signoff/nsu_feed.toml --only lock,design,bench --out build/signoff-ci/nsu_feed-function

-include flow/flow.mk

CLUSTER_RESULTS := build/flow/nsu_cluster/results/asap7/nsu_cluster/base
FEED_RESULTS := build/flow/nsu_feed/results/asap7/nsu_feed/base
TOP_EARLY_RESULTS := build/flow/conure_nsu_early/results/asap7/conure_nsu/base

# constraints and taps of every level before routing: the cluster on its globally
# placed database, the feed and the top on their synthesized netlists
early-all: ci-flow feed-synth top-synth-early
	$(SIGNOFF) run signoff/nsu_cluster.toml --early $(CLUSTER_RESULTS)/3_3_place_gp.odb --out build/signoff-ci/nsu_cluster-early
	$(SIGNOFF) run signoff/nsu_feed.toml --early $(FEED_RESULTS)/1_2_yosys.v --out build/signoff-ci/nsu_feed-early
	$(SIGNOFF) run signoff/conure_nsu.toml --early $(TOP_EARLY_RESULTS)/1_2_yosys.v --out build/signoff-ci/conure_nsu-early

ci: generated model-test function early-all floorplan-check
