# Flow targets per level and stage: make cluster-synth, feed-place, top-floorplan ...
# The partitions run first; the top reads their abstracts.

FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8

# the platform sets DONT_USE_CELLS itself, so the flow's list goes on make's command line;
# DFFHQx4 is left out because it has no scan twin. The list bars the platform's xp
# cells by family, the HB delay cells among them; flow/scripts/repair_limits.tcl
# frees the HB cells for hold repair alone, which otherwise strings two or three
# buffers on a scan link.
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HB*xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(1): level (nsu_cluster, nsu_feed, conure_nsu)
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# the scripts of the repair steps $(1) on the routed database
eco_scripts = $(foreach step,$(1),flow/scripts/$(step).tcl) flow/scripts/leaf_split.tcl

# $(1): short name, $(2): level
define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-eco $(1)-check $(1)-clean

$(1)-synth:
	$$(call orfs,$(2)) synth
	NSU_LEVEL=$(2) NSU_RESULTS=$$(call results,$(2)) NSU_OUT=$$(FLOW_BUILD)/$(2)/synth_summary.json \
	  openroad -exit -no_init -no_splash flow/scripts/synth_summary.tcl
	python3 flow/floorplan.py --build $$(FLOW_BUILD) --report

# a changed outline invalidates the floorplan and everything after it
$(1)-floorplan: $(1)-synth
	python3 flow/floorplan.py --build $$(FLOW_BUILD)
	if [ -f $$(call results,$(2))/2_1_floorplan.odb ] && \
	   [ $$(FLOW_BUILD)/$(2)/floorplan.mk -nt $$(call results,$(2))/2_1_floorplan.odb ]; then \
	  $$(call orfs,$(2)) clean_floorplan clean_place; fi
	$$(call orfs,$(2)) floorplan

$(1)-place: $(1)-floorplan
	$$(call orfs,$(2)) place
	NSU_METRICS=$$(FLOW_BUILD)/$(2)/placed_metrics.json \
	  $$(call orfs,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed

$(1)-check:
	python3 scripts/check_floorplan.py --level $(2) --build $$(FLOW_BUILD) --stage 3_place

# the tree's timing in func mode, with the SDC read again on propagated clocks
$(1)-cts: $(1)-place
	$$(call orfs,$(2)) cts
	NSU_REPORT_MODE=func NSU_METRICS=$$(FLOW_BUILD)/$(2)/cts_metrics.json \
	  $$(call orfs,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_cts.tcl RUN_LOG_NAME_STEM=report_cts

# global and detailed routing with antenna repair, then fill cells
$(1)-route: $(1)-cts
	$$(call orfs,$(2)) route

# metal fill, extraction (6_final.spef), netlist and GDS
$(1)-final: $(1)-route
	$$(call orfs,$(2)) finish

# last repairs on the routed database, by Vt swaps alone (flow/scripts/eco_vt_swap.tcl)
# and, at the top, port registers onto a leaf near the mean clock arrival
# (eco_port_clock.tcl) and placement repairs (eco_top_repair.tcl), for a level that
# sets NSU_ECO; then the final report, netlist, extraction and GDS again from its
# result. The stage starts from a copy of the finished database (pre_eco/), taken
# when 6_1_fill.odb is none of the stage's own databases, so that a changed or
# failed step is run again from the same input. eco_vt_swap.sha1 holds the result
# and the steps' scripts: a change in either runs the stage again.
$(1)-eco: $(1)-final
	if ! grep -q '^export NSU_ECO = 1' flow/$(2)/config.mk; then \
	  echo "$(2): no repair stage on the routed database"; \
	elif sha1sum --status -c $$(call results,$(2))/eco_vt_swap.sha1 2>/dev/null; then \
	  echo "$(2): the routed database has had its repairs"; \
	else \
	  R=$$(call results,$(2)); \
	  current=$$$$(sha1sum < $$$$R/6_1_fill.odb | cut -d' ' -f1); \
	  if [ -f $$$$R/pre_eco/6_1_fill.odb ] && grep -qx "$$$$current" $$$$R/pre_eco/known.sha1 2>/dev/null; then \
	    echo "$(2): repair stage again from pre_eco/"; \
	    cp $$$$R/pre_eco/6_1_fill.odb $$$$R/pre_eco/6_1_fill.sdc $$$$R/pre_eco/6_final.spef $$$$R/ || exit 1; \
	  else \
	    rm -rf $$$$R/pre_eco && mkdir -p $$$$R/pre_eco && \
	    cp $$$$R/6_1_fill.odb $$$$R/6_1_fill.sdc $$$$R/6_final.spef $$$$R/pre_eco/ && \
	    echo "$$$$current" > $$$$R/pre_eco/known.sha1 || exit 1; \
	  fi; \
	  for step in $$(or $$(NSU_ECO_STEPS_$(2)),eco_vt_swap); do \
	    $$(call orfs,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$$$$step.tcl RUN_LOG_NAME_STEM=$$$$step || exit 1; \
	    sha1sum < $$$$R/6_1_fill.odb | cut -d' ' -f1 >> $$$$R/pre_eco/known.sha1; \
	  done && \
	  $$(call orfs,$(2)) do-6_report do-gds && \
	  sha1sum $$$$R/6_1_fill.odb $$(call eco_scripts,$$(or $$(NSU_ECO_STEPS_$(2)),eco_vt_swap)) > $$$$R/eco_vt_swap.sha1; \
	fi

$(1)-clean:
	$$(call orfs,$(2)) clean_all
endef

$(eval $(call level_targets,cluster,nsu_cluster))
$(eval $(call level_targets,feed,nsu_feed))
$(eval $(call level_targets,top,conure_nsu))

# The top's view of a partition: LEF, and Liberty of each corner in a session of its
# own (CORNERS empty, CORNER naming the libraries), from the routed database with its
# extracted parasitics (ABSTRACT_SOURCE = 6_final) or, for a first look, after the
# tree (4_cts) or placement (3_place). NSU_VIEWS_ONLY=1 writes them from the
# database as it stands, without bringing the stages up to date first.
ABSTRACT_SOURCE ?= 6_final
# the top also moves port registers that sit far from the mean clock arrival, splits
# clock leaves that reach too far and brings far port buffers to their pins
NSU_ECO_STEPS_conure_nsu = eco_vt_swap eco_port_clock eco_top_repair
abstract_stage = $(if $(filter 3_place,$(ABSTRACT_SOURCE)),place,$(if $(filter 4_cts,$(ABSTRACT_SOURCE)),cts,eco))

# $(1): short name, $(2): level
define view_targets
.PHONY: $(1)-abstract
$(1)-abstract: $$(if $$(NSU_VIEWS_ONLY),,$(1)-$$(abstract_stage))
	$$(call orfs,$(2)) CORNERS= CORNER=WC NSU_VIEW_CORNER=SS NSU_ABSTRACT_SOURCE=$$(ABSTRACT_SOURCE) \
	  run RUN_SCRIPT=$$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views_SS
	$$(call orfs,$(2)) CORNERS= CORNER=TC NSU_VIEW_CORNER=TT NSU_ABSTRACT_SOURCE=$$(ABSTRACT_SOURCE) \
	  run RUN_SCRIPT=$$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views_TT
	$$(call orfs,$(2)) CORNERS= CORNER=BC NSU_VIEW_CORNER=FF NSU_ABSTRACT_SOURCE=$$(ABSTRACT_SOURCE) \
	  run RUN_SCRIPT=$$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views_FF
endef

$(eval $(call view_targets,cluster,nsu_cluster))
$(eval $(call view_targets,feed,nsu_feed))

# NSU_VIEWS_READY=1 takes the partitions' views as they stand
top-synth: $(if $(NSU_VIEWS_READY),,cluster-abstract feed-abstract)

# the top's netlist before the partitions are placed, for sign-off's early checks
.PHONY: top-synth-early
top-synth-early:
	$(call orfs,conure_nsu) NSU_TOP_EARLY=1 WORK_HOME=$(FLOW_BUILD)/conure_nsu_early \
	  $(FLOW_BUILD)/conure_nsu_early/results/asap7/conure_nsu/base/1_2_yosys.v
	python3 flow/scripts/strip_block_parameters.py \
	  $(FLOW_BUILD)/conure_nsu_early/results/asap7/conure_nsu/base/1_2_yosys.v nsu_cluster nsu_feed

# CI: the cluster through global placement, with the flow's checks as errors
.PHONY: ci-flow
ci-flow: cluster-floorplan
	$(call orfs,nsu_cluster) 3_3_place_gp
	NSU_STAGE=3_3_place_gp NSU_CHECK_SDC=$(CURDIR)/flow/sdc/nsu_cluster.sdc \
	  $(call orfs,nsu_cluster) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

# CI: the placed cluster against its floorplan and scan targets
.PHONY: floorplan-check
floorplan-check: ci-flow
	python3 scripts/check_floorplan.py --level nsu_cluster --build $(FLOW_BUILD) --stage 3_3_place_gp --chains

include $(dir $(lastword $(MAKEFILE_LIST)))respin.mk
include $(dir $(lastword $(MAKEFILE_LIST)))handoff.mk
