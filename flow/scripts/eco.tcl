# Timing ECO on the routed block, with its extracted parasitics
#
# Repair after global routing saw the clock tree up to 150 ps later than
# extraction did, so it put hold buffers on port inputs that then miss setup.
# This round repairs setup, slew and hold on the extracted parasitics, where
# the buffer removal can take those chains out again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(MCE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
remove_fillers

# Clock groups again, on the extracted parasitics
# The long nets of the tree builder's macro tree came out up to 140 ps slower
# than the placement estimate said, so the gated groups that hang on it were
# late again after routing.
if {[info exists ::env(MCE_CLOCK_BALANCE)]} {
  set ::env(MCE_BALANCE_SPEF) 1
  source $::env(MCE_SCRIPT_DIR)/cts_balance.tcl
  report_worst_slack -max
  report_worst_slack -min
}

set_dont_use $::env(DONT_USE_CELLS)
source $::env(MCE_SCRIPT_DIR)/clock_dont_touch.tcl
repair_design -verbose
repair_timing -setup -repair_tns 100 -max_iterations $::env(ECO_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns

# Routing again from global routing on
# Neither incremental route held on this database: a global route in a
# session that starts from it had not finished after 40 minutes, and one
# after a full global route left nets whose routes missed pins (RSZ-0074).
# Every signal wire goes, and the flow's routing steps route the repaired
# placement again without their own repair.
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "ECO: wires of $stripped nets removed"
write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
