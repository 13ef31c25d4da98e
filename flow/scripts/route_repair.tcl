# Repair on global-route parasitics, bounded in effort
#
# The stock repair after global routing runs until every endpoint is met or
# no move helps, which took over an hour at the top. Here setup repair stops
# after a set number of iterations, and hold is repaired in full.

estimate_parasitics -global_routing
repair_design -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(MCE_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
