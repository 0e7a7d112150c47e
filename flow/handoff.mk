# Hand-off views of both steppings (make handoff), for the top and each partition,
# under build/handoff/STEPPING/LEVEL: GDS, LEF, Liberty at SS, TT and FF (each
# written in a session of its own, with only that corner's libraries loaded),
# the netlist, SPEF per corner and the SDC of each mode. Every view comes from the
# routed databases as they stand (make flow-all, respin-cluster, respin-top), and
# the SPEF from each level's sign-off run (build/signoff/NAME/parasitics), which
# extracts every corner. The respin stepping keeps the base feed, whose views it
# copies. A missing input stops the target.
HANDOFF ?= build/handoff
HANDOFF_CORES ?= 4
HANDOFF_CORNERS = SS:WC TT:TC FF:BC

# $(1): level, $(2): variant
handoff_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	FLOW_VARIANT=$(2) \
	NUM_CORES=$(HANDOFF_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
handoff_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(2)

# the top's block libraries of one corner: $(1) SS, TT or FF, $(2) cluster variant

# $(1): stepping (base, respin), $(2): level, $(3): its flow variant, $(4): its sign-off name.
# The respin top's SDC is written in a session with the respin cluster's views,
# as its flow has them (RESPIN_TOP_VIEWS).
define handoff_level
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2):
	rm -rf $(HANDOFF)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(call handoff_results,$(2),$(3))/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(call handoff_results,$(2),$(3))/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	set -e; for mode in func shift; do \
	  $(call handoff_orfs,$(2),$(3)) $(if $(filter respin-conure_nsu,$(1)-$(2)),$(RESPIN_TOP_VIEWS)) NSU_HANDOFF_MODE=$$$$mode NSU_HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/$(1)/$(2)/$(2)_$$$$mode.sdc \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$$$mode; \
	done
	set -e; spef=build/signoff/$(4)/parasitics; ls $$$$spef/*.spef > /dev/null; \
	  for file in $$$$spef/*.spef; do cp $$$$file $(HANDOFF)/$(1)/$(2)/$(2)_$$$$(basename $$$$file); done
	$$(if $$(filter conure_nsu,$(2)),$$(call handoff_top_views,$(1),$(3)),$$(call handoff_block_views,$(1),$(2),$(3)))
	ls -l $(HANDOFF)/$(1)/$(2)
endef

# a partition's LEF and Liberty are its views for the top (write_views.tcl, one
# corner a session); the respin cluster keeps the base LEF
define handoff_block_views
cp $(call handoff_results,$(2),base)/$(2).lef $(HANDOFF)/$(1)/$(2)/$(2).lef
for corner in SS TT FF; do cp $(call handoff_results,$(2),$(3))/$(2)_$$corner.lib $(HANDOFF)/$(1)/$(2)/; done
endef

# the top's LEF and Liberty, one corner a session, with the partitions' views of
# that corner
define handoff_top_views
set -e; for entry in $(HANDOFF_CORNERS); do \
  corner=$${entry%%:*}; orfs_corner=$${entry##*:}; \
  $(call handoff_orfs,conure_nsu,$(2)) CORNERS= CORNER=$$orfs_corner NSU_VIEW_CORNER=$$corner NSU_ABSTRACT_SOURCE=6_final \
    ADDITIONAL_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(call handoff_results,nsu_cluster,$(if $(filter respin,$(1)),respin,base))/nsu_cluster_$$corner.lib $(call handoff_results,nsu_feed,base)/nsu_feed_$$corner.lib" \
    run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views_$$corner; \
  cp $(call handoff_results,conure_nsu,$(2))/conure_nsu_$$corner.lib $(HANDOFF)/$(1)/conure_nsu/; \
done
cp $(call handoff_results,conure_nsu,$(2))/conure_nsu.lef $(HANDOFF)/$(1)/conure_nsu/conure_nsu.lef
endef

$(eval $(call handoff_level,base,nsu_cluster,base,nsu_cluster))
$(eval $(call handoff_level,base,nsu_feed,base,nsu_feed))
$(eval $(call handoff_level,base,conure_nsu,base,conure_nsu))
$(eval $(call handoff_level,respin,nsu_cluster,respin,nsu_cluster_respin))
$(eval $(call handoff_level,respin,conure_nsu,respin,conure_nsu_respin))

# the respin keeps the base feed
.PHONY: handoff-respin-nsu_feed
handoff-respin-nsu_feed: handoff-base-nsu_feed
	rm -rf $(HANDOFF)/respin/nsu_feed
	mkdir -p $(HANDOFF)/respin
	cp -r $(HANDOFF)/base/nsu_feed $(HANDOFF)/respin/nsu_feed

.PHONY: handoff handoff-base handoff-respin
handoff-base: handoff-base-nsu_cluster handoff-base-nsu_feed handoff-base-conure_nsu
handoff-respin: handoff-respin-nsu_cluster handoff-respin-nsu_feed handoff-respin-conure_nsu
handoff: handoff-base handoff-respin
