# After the tree: clock trunk, balance and timing repair
#
# As cts_repair.tcl, with the trunk in place of cts_attach_blocks.tcl. Long
# wires and far sinks are mended on the tree builder's nets before the
# trunk goes in, since the trunk keeps its own spans and leaves. The SRAMs
# join the tree once the edge groups are back on it, because their notes
# name registers that cts_trunk_detach.tcl took off.

if {[info exists ::env(MCE_CLOCK_SPAN)]} {
  source $::env(MCE_SCRIPT_DIR)/cts_long_wires.tcl
}
if {[info exists ::env(MCE_CLOCK_REACH)]} {
  source $::env(MCE_SCRIPT_DIR)/cts_far_sinks.tcl
}
source $::env(MCE_SCRIPT_DIR)/cts_trunk.tcl
source $::env(MCE_SCRIPT_DIR)/cts_attach_srams.tcl
detailed_placement
if {[info exists ::env(MCE_CLOCK_BALANCE)]} {
  source $::env(MCE_SCRIPT_DIR)/cts_balance.tcl
}

set ::clock_tree_built 1
read_sdc $::env(MCE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source $::env(MCE_SCRIPT_DIR)/clock_dont_touch.tcl
if {[info exists ::env(MCE_CTS_REPAIR_ITERATIONS)]} {
  repair_timing_helper -max_iterations $::env(MCE_CTS_REPAIR_ITERATIONS)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
