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
	$(PYTHON) scripts/gen_respin_designs.py --check

model-test:
	$(PYTHON) model/test_model.py

bench: | build
	tests/unit/run_bench.sh

# sign-off function checks of every level, each in its own folder: coverage at
# every level (from RTL freeze on), mutants at the top
function: | build
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/conure_nsu.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci/conure_nsu-function
	$(SIGNOFF) run signoff/nsu_cluster.toml --only lock,design,bench,coverage -j 8 --out build/signoff-ci/nsu_cluster-function
	$(SIGNOFF) run signoff/nsu_feed.toml --only lock,design,bench,coverage -j 8 --out build/signoff-ci/nsu_feed-function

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

# ---------------------------------------------------------------------------
# the project's own checks, beside sign-off

# four-state simulation of every level from reset, and its self-test on bad inputs
.PHONY: xprop
xprop: | build
	tests/xprop/run.sh --selftest

# layout checks (SLVT share, spares, utilization, top channels) on each level's
# latest database from placement on
layout_db = $(firstword $(wildcard $(addprefix $(call results,$(1))/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

# $(1): short name, $(2): level
define layout_check
.PHONY: layout-check-$(1)
layout-check-$(1): | build
	test -n "$$(call layout_db,$(2))" || { echo "layout-check: no database of $(2)"; exit 1; }
	mkdir -p build/layout-check
	NSU_ODB=$$(call layout_db,$(2)) NSU_OUT=build/layout-check/$(2).json \
	  openroad -exit -no_init -no_splash flow/scripts/dump_layout.tcl > build/layout-check/$(2).log
	$$(PYTHON) scripts/check_layout.py --level $(2) --json build/layout-check/$(2).json \
	  --out build/layout-check/$(2).report.json
endef

$(eval $(call layout_check,cluster,nsu_cluster))
$(eval $(call layout_check,feed,nsu_feed))
$(eval $(call layout_check,top,conure_nsu))

# setup reserve ahead of the cluster's rounding increment: the routed database with
# its extracted parasitics, else the database after the tree with estimates
.PHONY: rq-reserve scripts-selftest
rq-reserve: | build
	mkdir -p build/rq-reserve
	$(if $(wildcard $(CLUSTER_RESULTS)/6_final.spef), \
	  NSU_ODB=$(CLUSTER_RESULTS)/6_final.odb NSU_SPEF=$(CLUSTER_RESULTS)/6_final.spef, \
	  NSU_ODB=$(CLUSTER_RESULTS)/4_cts.odb) NSU_SDC=flow/sdc/nsu_cluster.sdc \
	  NSU_OUT=build/rq-reserve/nsu_cluster.json \
	  openroad -exit -no_init -no_splash flow/scripts/report_rq_reserve.tcl > build/rq-reserve/nsu_cluster.log
	$(PYTHON) scripts/check_rq_reserve.py --json build/rq-reserve/nsu_cluster.json --out build/rq-reserve/report.json

# the same on the respin's cluster: the increment now reads the spare gate of
# change (a), and guard, LSB and sticky must still arrive 90 ps ahead of it
RESPIN_CLUSTER_RESULTS := build/flow/nsu_cluster/results/asap7/nsu_cluster/respin
.PHONY: rq-reserve-respin
rq-reserve-respin: | build
	mkdir -p build/rq-reserve
	test -f $(RESPIN_CLUSTER_RESULTS)/6_final.spef || { echo "rq-reserve-respin: no routed respin cluster"; exit 1; }
	NSU_ODB=$(RESPIN_CLUSTER_RESULTS)/6_final.odb NSU_SPEF=$(RESPIN_CLUSTER_RESULTS)/6_final.spef \
	  NSU_SDC=flow/sdc/nsu_cluster.sdc NSU_OUT=build/rq-reserve/nsu_cluster_respin.json \
	  openroad -exit -no_init -no_splash flow/scripts/report_rq_reserve.tcl > build/rq-reserve/nsu_cluster_respin.log
	$(PYTHON) scripts/check_rq_reserve.py --json build/rq-reserve/nsu_cluster_respin.json --out build/rq-reserve/report_respin.json

# the layout, reserve and GDS comparison judges on their good and bad cases
scripts-selftest:
	scripts/selftest.sh

# flat timing of the routed hierarchy (every netlist with its SPEF), each corner
# and mode; FLAT_TIMING_ARGS='--netlist-stage 4_cts' gives an estimate before routing
.PHONY: flat-timing
flat-timing: | build
	$(PYTHON) scripts/flat_timing.py --flow-build $(FLOW_BUILD) --out build/flat_timing --threads 4 $(FLAT_TIMING_ARGS)

# the same for the respin stepping: its cluster and top with the base feed
.PHONY: flat-timing-respin
flat-timing-respin: | build
	$(PYTHON) scripts/flat_timing.py --flow-build $(FLOW_BUILD) --out build/flat_timing_respin --threads 4 \
	  --variant nsu_cluster=respin --variant conure_nsu=respin

# scan shift simulation through every chain of each level's stitched netlist
# (SCAN_STAGE picks the database); the top's chains through the partitions are
# taken from the partitions' lists
SCAN_STAGE ?= 6_final
scan_netlist = $(call results,$(1))/$(SCAN_STAGE)$(if $(filter 6_final,$(SCAN_STAGE)),.v,.odb)

.PHONY: scan-sim-nsu_cluster scan-sim-nsu_feed scan-sim-conure_nsu scan-selftest
scan-sim-nsu_cluster scan-sim-nsu_feed: scan-sim-%: | build
	tests/scan/run.sh --level $* --netlist $(call scan_netlist,$*) \
	  --chains $(FLOW_BUILD)/$*/scan_chains.json --out build/scan/$*
scan-sim-conure_nsu: | build
	$(PYTHON) scripts/top_chains.py --build $(FLOW_BUILD) --out build/scan/conure_nsu_chains.json
	tests/scan/run.sh --level conure_nsu --netlist $(call scan_netlist,conure_nsu) \
	  --netlist $(call scan_netlist,nsu_cluster) --netlist $(call scan_netlist,nsu_feed) \
	  --chains build/scan/conure_nsu_chains.json --out build/scan/conure_nsu
scan-selftest: | build
	tests/scan/run.sh --selftest --out build/scan/selftest
# the same 13 chains through the respin stepping's netlists (respin cluster and
# top, base feed): the respin keeps every chain's order and length
.PHONY: scan-sim-respin
scan-sim-respin: | build
	$(PYTHON) scripts/top_chains.py --build $(FLOW_BUILD) --out build/scan/conure_nsu_respin_chains.json
	tests/scan/run.sh --level conure_nsu --netlist $(FLOW_BUILD)/conure_nsu/results/asap7/conure_nsu/$(RESPIN_VARIANT)/6_final.v \
	  --netlist $(FLOW_BUILD)/nsu_cluster/results/asap7/nsu_cluster/$(RESPIN_VARIANT)/6_final.v \
	  --netlist $(call results,nsu_feed)/6_final.v \
	  --chains build/scan/conure_nsu_respin_chains.json --out build/scan/conure_nsu_respin

# ---------------------------------------------------------------------------
# make signoff: every level of both steppings from its sources to GDS, then the
# sign-off command at every level (partitions first, in their default folders,
# which the top's check of its levels reads), the project's own checks, the
# respin's checks and the hand-off views. Stages whose inputs kept
# their content are not redone (scripts/keep_mtimes.py). It runs every check even
# after a failure, and fails if any failed.
.PHONY: signoff flow-all signoff-levels own-checks
flow-all:
	$(PYTHON) scripts/keep_mtimes.py restore
	$(MAKE) cluster-eco feed-eco
	$(MAKE) cluster-abstract feed-abstract
	$(MAKE) top-eco
	$(PYTHON) scripts/keep_mtimes.py record

# both steppings, each level's run a target of its own so that make -j runs them
# side by side; a top runs after the partitions whose reports its levels check
# reads. Each run's exit status is kept, so that one failure stops no other run,
# and signoff-levels fails if any failed.
SIGNOFF_CONFIGS := nsu_cluster nsu_feed conure_nsu nsu_cluster_respin conure_nsu_respin
.PHONY: signoff-levels $(addprefix signoff-level-,$(SIGNOFF_CONFIGS))
signoff-levels: $(addprefix signoff-level-,$(SIGNOFF_CONFIGS))
	status=0; \
	for level in $(SIGNOFF_CONFIGS); do \
	  code=$$(cat build/signoff-status/$$level 2>/dev/null || echo missing); \
	  echo "signoff $$level: exit $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--release gives the release bars (make release)
SIGNOFF_FLAGS ?=
$(addprefix signoff-level-,$(SIGNOFF_CONFIGS)): signoff-level-%: | build
	mkdir -p build/signoff-status
	rm -f build/signoff-status/$*
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$*.toml; echo $$? > build/signoff-status/$*
signoff-level-conure_nsu: | signoff-level-nsu_cluster signoff-level-nsu_feed
signoff-level-conure_nsu_respin: | signoff-level-nsu_cluster_respin signoff-level-nsu_feed

# In make signoff the respin stepping is built (respin-stepping-cluster, then
# respin-stepping-top) while the base stepping's sign-off runs and own checks go
# on, and the respin cluster's sign-off run and rounding reserve while the respin
# top is built; alone, the respin's runs and checks take the respin databases as
# they are.
SIGNOFF_RESPIN_DEP ?=
SIGNOFF_RESPIN_CLUSTER_DEP = $(if $(SIGNOFF_RESPIN_DEP),respin-stepping-cluster)
.PHONY: respin-stepping respin-stepping-cluster
respin-stepping-cluster:
	$(MAKE) respin-cluster respin-synth-cluster
respin-stepping: | respin-stepping-cluster
	$(MAKE) respin-top respin-synth-top
signoff-level-nsu_cluster_respin rq-reserve-respin: | $(SIGNOFF_RESPIN_CLUSTER_DEP)
signoff-level-conure_nsu_respin respin-spares compare-gds flat-timing-respin scan-sim-respin: | $(SIGNOFF_RESPIN_DEP)

# the committed pad feed points of the top's IR check against its routed database
.PHONY: pad-sources-check
pad-sources-check: | build
	openroad -python -exit -no_splash scripts/gen_pad_sources.py $(call results,conure_nsu)/6_final.odb build/conure_nsu.pads.toml
	cmp build/conure_nsu.pads.toml signoff/conure_nsu.pads.toml

own-checks: pad-sources-check xprop scripts-selftest scan-selftest layout-check-cluster layout-check-feed layout-check-top \
	rq-reserve scan-sim-nsu_cluster scan-sim-nsu_feed scan-sim-conure_nsu flat-timing

# the respin stepping: the ECO on both routed databases and the patched RTL
# synthesized alone, for equiv
.PHONY: respin-all respin-checks compare-gds
respin-all:
	$(MAKE) respin-cluster respin-synth-cluster
	$(MAKE) respin-top respin-synth-top

# the respin's own checks: its directed runs, the table of spares used and the
# layers below M1 against the base stepping, on the cluster and the merged top, and
# the rounding reserve on the new increment path
respin-checks: respin-bench respin-spares compare-gds rq-reserve-respin flat-timing-respin scan-sim-respin
compare-gds:
	status=0; \
	for level in nsu_cluster conure_nsu; do \
	  $${PYTHON_EXE:-$(PYTHON)} scripts/compare_gds.py \
	    $(FLOW_BUILD)/$$level/results/asap7/$$level/base/6_final.gds \
	    $(FLOW_BUILD)/$$level/results/asap7/$$level/respin/6_final.gds || status=1; \
	done; \
	exit $$status

signoff: flow-all
	status=0; \
	$(MAKE) -k signoff-levels own-checks respin-checks SIGNOFF_RESPIN_DEP=respin-stepping || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# the same with the release bars on every sign-off run (nothing may be open)
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

ci: generated model-test scripts-selftest function early-all floorplan-check

# ---------------------------------------------------------------------------
# metal-only respin: the patches in eco/ applied in order to a copy of the
# sources, then the reference model's checks, the cluster's unit bench and the
# top-level testbench on that copy; the self-test sees them fail on the base
# RTL and on a patch that does not apply
RESPIN_BUILD ?= build/respin
RESPIN_SRC ?= $(RESPIN_BUILD)/src
RESPIN_PATCHES ?= $(sort $(wildcard eco/*.patch))
respin_docs = $(shell sed -n 's|^+++ b/\(doc/[^[:space:]]*\).*|\1|p' $(RESPIN_PATCHES) | sort -u)

.PHONY: respin-rtl respin-bench respin-selftest
# The copy is made in a folder of its own and takes the place of the last one
# only where it differs: under make signoff, the respin's synthesis, bench and
# sign-off runs call or read it side by side.
respin-rtl:
	test -n "$(RESPIN_PATCHES)"
	mkdir -p $(RESPIN_BUILD)
	set -e; new=$$(mktemp -d $(RESPIN_BUILD)/src.XXXXXX); \
	mkdir -p $$new/doc $$new/tests; \
	cp -r rtl tb model $$new/; \
	cp -r tests/cases tests/unit $$new/tests/; \
	$(if $(respin_docs),cp $(respin_docs) $$new/doc/;) \
	for file in $(RESPIN_PATCHES); do \
	  patch -d $$new -p1 --fuzz=0 --no-backup-if-mismatch < $$file || { echo "respin-rtl: $$file does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	if diff -r -q $(RESPIN_SRC) $$new > /dev/null 2>&1; then \
	  rm -rf $$new; echo "respin-rtl: $(RESPIN_SRC) is up to date"; \
	else \
	  rm -rf $(RESPIN_SRC); mv -T $$new $(RESPIN_SRC) || { rm -rf $$new; test -d $(RESPIN_SRC); }; \
	fi

respin-bench: respin-rtl
	$(PYTHON) $(RESPIN_SRC)/model/test_model.py
	$(RESPIN_SRC)/tests/unit/run_cluster.sh $(CURDIR)/$(RESPIN_BUILD)/cluster > $(RESPIN_BUILD)/cluster.log
	grep -v "^- " $(RESPIN_BUILD)/cluster.log | tail -n 2
	BUILD_DIR=$(CURDIR)/$(RESPIN_BUILD)/bench $(RESPIN_SRC)/tests/unit/run_bench.sh

# The base RTL must fail the respin's model and directed runs and the cluster's
# clamp count, and a stale patch must stop respin-rtl.
respin-selftest: respin-rtl
	rm -rf $(RESPIN_BUILD)/selftest
	mkdir -p $(RESPIN_BUILD)/selftest
	cp -r $(RESPIN_SRC) $(RESPIN_BUILD)/selftest/base
	rm -rf $(RESPIN_BUILD)/selftest/base/rtl
	cp -r rtl $(RESPIN_BUILD)/selftest/base/
	BUILD_DIR=$(CURDIR)/$(RESPIN_BUILD)/selftest/bench $(RESPIN_BUILD)/selftest/base/tests/unit/run_bench.sh \
	  "+test=model" "+test=halves" "+test=saturation" | tee $(RESPIN_BUILD)/selftest/base.log || true
	grep -q '^0 passed, 3 failed$$' $(RESPIN_BUILD)/selftest/base.log
	! $(RESPIN_BUILD)/selftest/base/tests/unit/run_cluster.sh $(CURDIR)/$(RESPIN_BUILD)/selftest/cluster \
	  > $(RESPIN_BUILD)/selftest/cluster.log
	grep -q 'layer-2 clamps seen at eco_out' $(RESPIN_BUILD)/selftest/cluster.log
	! $(MAKE) --no-print-directory respin-rtl RESPIN_PATCHES=tests/cases/respin_stale.patch \
	  RESPIN_SRC=$(RESPIN_BUILD)/selftest/stale > $(RESPIN_BUILD)/selftest/stale.log 2>&1
	grep -q 'does not apply' $(RESPIN_BUILD)/selftest/stale.log
	@echo "respin-selftest: the base RTL fails the respin runs and the stale patch is refused"
