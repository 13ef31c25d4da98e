# Repair on global-route parasitics, bounded in effort
#
# The stock repair after global routing runs until every endpoint is met or
# no move helps, which took 40 minutes on the slice. Here setup repair stops
# after a set number of iterations. Hold is left to the repair after the tree
# and to the ECO on extracted parasitics, because the global-route estimate
# put the slice's gated clock branches up to 150 ps late and its hold repair
# then loaded port inputs with chains of a dozen buffers.

# Nets that place_crossing_nets.tcl kept from repair are released here, so
# that repair sees them with the global routes' layers. On the fifth-pass top
# one such net ran 330 um, 318 um of it on M2 in the row channel, and read
# 428 ps and a slew of 1,289 ps at global route.
set released_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] == "CLOCK" || ![$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 0
  incr released_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
puts "Nets released for repair at global route: $released_nets"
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
