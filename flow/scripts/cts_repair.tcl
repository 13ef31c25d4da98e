# Timing repair on the built tree
#
# The port budgets follow the tree's mean arrival, so the constraints are read
# again once the clocks are propagated. The flow's own repair in the clock
# tree step is skipped because it would still see the placement budgets.

source $::env(MCE_SCRIPT_DIR)/cts_attach_srams.tcl
if {[info exists ::env(MCE_EARLY_BLOCKS)]} {
  source $::env(MCE_SCRIPT_DIR)/cts_attach_blocks.tcl
}
if {[info exists ::env(MCE_CLOCK_SPAN)]} {
  source $::env(MCE_SCRIPT_DIR)/cts_long_wires.tcl
}
if {[info exists ::env(MCE_CLOCK_REACH)]} {
  source $::env(MCE_SCRIPT_DIR)/cts_far_sinks.tcl
  detailed_placement
}
if {[info exists ::env(MCE_CLOCK_BALANCE)]} {
  source $::env(MCE_SCRIPT_DIR)/cts_balance.tcl
}

set ::clock_tree_built 1
read_sdc $::env(MCE_SDC_FILE)
set_propagated_clock [all_clocks]
# Where the groups were balanced on global-route parasitics, repair reads
# them too: on the placement estimate the balanced slice showed -187 ps
# setup and -130 ps hold, and repair would have mended a skew that the
# routes do not have.
if {[info exists ::env(MCE_BALANCE_GLOBAL_ROUTE)]} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

source $::env(MCE_SCRIPT_DIR)/clock_dont_touch.tcl

# Where a level sets an iteration limit, setup repair stops there, because
# paths that the tree's skew holds back take hours without converging.
if {[info exists ::env(MCE_CTS_REPAIR_ITERATIONS)]} {
  repair_timing_helper -max_iterations $::env(MCE_CTS_REPAIR_ITERATIONS)
} else {
  repair_timing_helper
}
# With MCE_CTS_HOLD_BUFFER_PERCENT, hold gets a repair of its own after the
# combined one, with that cap on the buffers it may add. On the top's fourth
# pass the combined repair stopped at -173 ps hold (2,441 buffers), and a
# hold repair alone on the same database, capped at 40%, met every hold
# check on the placement estimate with 10,430 more.
if {[info exists ::env(MCE_CTS_HOLD_BUFFER_PERCENT)]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(MCE_CTS_HOLD_BUFFER_PERCENT) -verbose
}
detailed_placement
check_placement -verbose
global_connect

if {[info exists ::env(MCE_BALANCE_GLOBAL_ROUTE)]} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
report_tns
