# Repair on global-route parasitics, bounded in effort
#
# The stock repair after global routing runs until every endpoint is met or
# no move helps, which took 40 minutes on the slice. Here setup repair stops
# after a set number of iterations. Hold is left to the repair after the tree
# and to the ECO on extracted parasitics, because the global-route estimate
# put the slice's gated clock branches up to 150 ps late and its hold repair
# then loaded port inputs with chains of a dozen buffers.

source $::env(MCE_SCRIPT_DIR)/clock_dont_touch.tcl
estimate_parasitics -global_routing
repair_design -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(MCE_REPAIR_ITERATIONS) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
