# Metal-only respin: make respin-cluster, then respin-top. Each starts from the base
# variant's routed database of its level and builds the respin variant's 6_final
# database, GDS, netlist and parasitics; the cluster also writes its views for the
# top. Included after flow/flow.mk, whose FLOW_BUILD and FLOW_DONT_USE it uses.

RESPIN_VARIANT ?= respin
RESPIN_CORES ?= 4
# Holding the untouched nets as special wiring kept the router off them, but it
# then did not judge every rule against them: the fifth-pass cluster's respin
# left three M3 corner spacings between new wires and held ones, found by
# sign-off's router check and deck. Every net is therefore regular, and the
# router may move neighbouring wires on M1 and above (RESPIN_HOLD=1 holds them).
RESPIN_HOLD ?= 0
# The top's incremental route stopped on DRT-1231 (a scan flop's SI pin without an
# access point) in three tries, at another pin each time: there every signal net
# but the clocks is routed again from its guides (flow/scripts/respin_route.tcl).
RESPIN_REROUTE_ALL_nsu_cluster ?= 0
RESPIN_REROUTE_ALL_conure_nsu ?= 1

# $(1): level
respin_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	FLOW_VARIANT=$(RESPIN_VARIANT) \
	NUM_CORES=$(RESPIN_CORES) \
	NSU_RESPIN_THREADS=$(RESPIN_CORES) \
	NSU_RESPIN_HOLD=$(RESPIN_HOLD) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

respin_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(RESPIN_VARIANT)
respin_base = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# The top reads the respin cluster's timing views and GDS in place of the base's,
# and the base feed's. The cluster's LEF is the base's, since its pins and
# obstructions do not change.
RESPIN_CLUSTER_VIEWS = $(call respin_results,nsu_cluster)/nsu_cluster_SS.lib \
	$(call respin_results,nsu_cluster)/nsu_cluster_FF.lib \
	$(call respin_results,nsu_cluster)/6_final.gds
RESPIN_TOP_VIEWS = \
	NSU_BLOCK_LIBS_SLOW='$(call respin_results,nsu_cluster)/nsu_cluster_SS.lib $(call respin_base,nsu_feed)/nsu_feed_SS.lib' \
	NSU_BLOCK_LIBS_FAST='$(call respin_results,nsu_cluster)/nsu_cluster_FF.lib $(call respin_base,nsu_feed)/nsu_feed_FF.lib' \
	ADDITIONAL_GDS='$(call respin_results,nsu_cluster)/6_final.gds $(call respin_base,nsu_feed)/6_final.gds'

# Detailed routing of the edit, tried up to three times: a try that stops on pins
# without an access point (DRT-1231) hands those pins to the next, which routes
# their nets again (flow/scripts/respin_route.tcl). $(1): level, $(2): make variables
respin_route_tries = R=$(call respin_results,$(1)); \
	L=$(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(RESPIN_VARIANT); \
	rm -f $$R/respin_reroute_pins.txt && touch $$R/respin_reroute_pins.txt || exit 1; \
	for try in 1 2 3; do \
	  if $(call respin_orfs,$(1)) $(2) NSU_RESPIN_REROUTE_PINS=$$R/respin_reroute_pins.txt NSU_RESPIN_REROUTE_ALL=$(RESPIN_REROUTE_ALL_$(1)) \
	      run RUN_SCRIPT=$(CURDIR)/flow/scripts/respin_route.tcl RUN_LOG_NAME_STEM=respin_route_$$try; then exit 0; fi; \
	  new=$$(grep -o 'DRT-1231\] Pin [^ ]* does not' $$L/respin_route_$$try.log | awk '{print $$3}' | sort -u); \
	  if [ -z "$$new" ] || [ $$try = 3 ]; then echo "respin: routing try $$try of $(1) failed"; exit 1; fi; \
	  echo "respin: try $$try of $(1) stopped on pins without access: $$new"; \
	  echo "$$new" >> $$R/respin_reroute_pins.txt; \
	done

# ECO on the base database, final report and GDS, then the comparison with the base
.PHONY: respin-cluster respin-top
respin-cluster:
	$(call respin_orfs,nsu_cluster) run RUN_SCRIPT=$(CURDIR)/flow/scripts/respin_eco.tcl RUN_LOG_NAME_STEM=respin_eco
	$(call respin_route_tries,nsu_cluster,)
	$(call respin_orfs,nsu_cluster) do-6_report do-gds
	python3 scripts/respin_compare.py $(call respin_base,nsu_cluster)/6_final.def $(call respin_results,nsu_cluster)/6_final.def \
	  --json $(call respin_results,nsu_cluster)/respin_compare.json
	$(call respin_orfs,nsu_cluster) CORNERS= CORNER=WC NSU_VIEW_CORNER=SS NSU_ABSTRACT_SOURCE=6_final \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views_SS
	$(call respin_orfs,nsu_cluster) CORNERS= CORNER=TC NSU_VIEW_CORNER=TT NSU_ABSTRACT_SOURCE=6_final \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views_TT
	$(call respin_orfs,nsu_cluster) CORNERS= CORNER=BC NSU_VIEW_CORNER=FF NSU_ABSTRACT_SOURCE=6_final \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views_FF

respin-top: | $(RESPIN_CLUSTER_VIEWS)
	$(call respin_orfs,conure_nsu) $(RESPIN_TOP_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/respin_eco.tcl RUN_LOG_NAME_STEM=respin_eco
	$(call respin_route_tries,conure_nsu,$(RESPIN_TOP_VIEWS))
	$(call respin_orfs,conure_nsu) $(RESPIN_TOP_VIEWS) do-6_report do-gds
	python3 scripts/respin_compare.py $(call respin_base,conure_nsu)/6_final.def $(call respin_results,conure_nsu)/6_final.def \
	  --json $(call respin_results,conure_nsu)/respin_compare.json

$(RESPIN_CLUSTER_VIEWS):
	$(MAKE) --no-print-directory respin-cluster

# the table of used spares, from every level that has a respin database
.PHONY: respin-spares
respin-spares:
	openroad -python -exit -no_splash scripts/respin_spares.py --out runs/respin_spares.rst \
	  $(foreach level,nsu_cluster conure_nsu,$(if $(wildcard $(call respin_results,$(level))/6_final.odb),\
	    $(level)=$(call respin_results,$(level))/6_final.odb))

# The patched RTL synthesized alone, as the base is (ORFS's synthesis with the
# level's settings, FLOW_VARIANT respin_synth): sign-off's equiv proves the respin's
# routed netlist against it. The top takes the partitions from their views, as the
# base does.
RESPIN_SYNTH_VARIANT ?= respin_synth
respin_synth_netlist = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(RESPIN_SYNTH_VARIANT)/1_2_yosys.v

.PHONY: respin-synth-cluster respin-synth-top
respin-synth-cluster: respin-rtl
	$(call respin_orfs,nsu_cluster) FLOW_VARIANT=$(RESPIN_SYNTH_VARIANT) NSU_RTL_DIR=$(CURDIR)/$(RESPIN_SRC)/rtl synth
respin-synth-top: respin-rtl | $(RESPIN_CLUSTER_VIEWS)
	$(call respin_orfs,conure_nsu) $(RESPIN_TOP_VIEWS) FLOW_VARIANT=$(RESPIN_SYNTH_VARIANT) NSU_RTL_DIR=$(CURDIR)/$(RESPIN_SRC)/rtl synth
