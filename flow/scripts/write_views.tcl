# A partition's views for the top: Liberty at the slow corner and an abstract LEF, from
# the database named by NSU_ABSTRACT_SOURCE. The SDC is read again with NSU_TIMING_VIEW
# set, so that the model carries no clock driver delay in its arcs. After the tree the
# clocks are propagated, and the model gives the top the tree's insertion delay.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(NSU_ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::env(NSU_TIMING_VIEW) 1
if {$::env(NSU_ABSTRACT_SOURCE) ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(NSU_SDC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_typ.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
