# Views of the block for the level above, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_DB)

# ABSTRACT_VIEW leaves the drivers out of the SDC. With several corners
# loaded, every view would get the slow clock-to-output.
# A routed block brings its tree and its extracted parasitics, a placed one
# an ideal clock and estimates.
# A globally routed one lets the top start its tree before the block's
# detailed routing ends.
if {[info exists ::env(ABSTRACT_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
} elseif {[info exists ::env(ABSTRACT_GLOBAL_ROUTE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
  source $::env(PLATFORM_DIR)/fastroute.tcl
  source $::env(MCE_SCRIPT_DIR)/route_layers.tcl
  global_route
  estimate_parasitics -global_routing
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
