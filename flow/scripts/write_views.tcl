# A placed partition's views for the top: Liberty at the loaded (slow) corner and an
# abstract LEF. The SDC is read from the source with NSU_TIMING_VIEW set, so that the
# model carries no clock driver delay in its arcs.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(NSU_TIMING_VIEW) 1
load_design 3_place.odb 3_place.sdc
read_sdc $::env(NSU_SDC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_typ.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
