# Share of the clock paths' derate in the worst slacks of a routed level
#
# Sign-off's 5% early and late derates apply to clock paths too, so a
# launch and a capture clock that share little of their insertion delay
# lose about a tenth of the unshared part. This report reads a routed
# database with its extracted parasitics, gives the worst slacks, total
# negative slack and failing endpoints as constrained, and again with the
# derates on clock paths set to 1.0, data paths unchanged. It is a
# diagnosis, not a constraint: the flow and sign-off keep the derates.
#
# Inputs: REPORT_DB (a routed database), REPORT_SPEF (its parasitics, read
# for every corner).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(MCE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPORT_SPEF)
}

proc report_state {title} {
  set setup 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    incr setup
  }
  set hold 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    incr hold
  }
  puts [format "%-34s setup %8.1f ps  TNS %9.1f ps  %5d endpoints   hold %8.1f ps  %5d endpoints" \
    $title [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $setup \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold]
}

report_state "as constrained"
set_timing_derate -early -clock -cell_delay 1.0
set_timing_derate -late -clock -cell_delay 1.0
set_timing_derate -early -clock -net_delay 1.0
set_timing_derate -late -clock -net_delay 1.0
report_state "clock paths without derate"
