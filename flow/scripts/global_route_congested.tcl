# Global routing of the top, which goes on with the overflow it leaves
#
# The stock step stops at the first incremental route that still overflows.
# The top's pass-through bands stay over capacity, so this step routes with
# -allow_congestion, repairs on the result and writes the guides for
# detailed routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)
source $::env(MCE_SCRIPT_DIR)/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
# After the ECO (MCE_SKIP_ROUTE_REPAIR), the placement was repaired on
# extracted parasitics already, and this step only routes it.
if {![info exists ::env(MCE_SKIP_ROUTE_REPAIR)]} {
  source $::env(MCE_SCRIPT_DIR)/route_repair.tcl
} else {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
