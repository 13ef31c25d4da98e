# Repair on global-route parasitics, bounded in effort
#
# The stock repair after global routing runs until every endpoint is met or
# no move helps, which took 40 minutes on the slice. Here setup repair stops
# after a set number of iterations. The slice leaves hold to the repair after
# the tree and to its ECO on extracted parasitics, because the global-route
# estimate put its gated clock branches up to 150 ps late and its hold repair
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

# Port registers and hold on the global routes
# Where a level sets MCE_ROUTE_PORT_SKEW (ps), its port registers are moved
# towards their mean clock arrival here (clock_port_skew.tcl), and where it
# sets MCE_ROUTE_HOLD_CELLS, hold is repaired here with the kit's delay cells
# allowed, then setup once more. The top's ECO did both on extracted
# parasitics and read every net that it made without wires; global routing
# then read -335.7 ps setup through its delay cells. On the top the
# global-route estimate came within 1 ps of sign-off's setup and 7 ps of its
# hold (runs/top_route_6.rst).
# Legalisation after hold repair may find no room within the placer's
# default reach: on the seventh pass 183 cells were left over, most of them
# delay cells at the port registers in the edge strips (DPL-0036). They are
# then placed again with a reach of 100 um.
proc route_repair_legalise {} {
  if {[catch {detailed_placement} message]} {
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    puts "Legalisation left cells over; placing again with a reach of 100 um"
    detailed_placement -max_displacement 100
  }
}
proc route_repair_refresh {} {
  global_route -start_incremental
  route_repair_legalise
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
# The port-skew step's edits sit in an incremental global route. Pad cells
# go in on the placement estimate: insert_buffer stops on EST-0104 where any
# net changed since the last estimate, and on the global-route estimate it
# would open the router's incremental mode inside the one already open.
proc port_skew_begin {} {
  global_route -start_incremental
}
proc port_skew_pads {} {
  estimate_parasitics -placement
}
proc port_skew_end {} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
# Useful skew first (MCE_ROUTE_EARLY_CLOCKS: pairs of instance and ps,
# clock_early.tcl), so that the port-skew step and hold repair see it.
if {[info exists ::env(MCE_ROUTE_PORT_SKEW)] || [info exists ::env(MCE_ROUTE_EARLY_CLOCKS)]} {
  # The clock marks come off while pad cells go in (RSZ-3017 on a marked
  # net); global_connect in clock_release.tcl changes nets, so the estimate
  # is made again before the step reads it.
  source $::env(MCE_SCRIPT_DIR)/clock_release.tcl
  estimate_parasitics -global_routing
  if {[info exists ::env(MCE_ROUTE_EARLY_CLOCKS)]} {
    set ::mce_early_clocks $::env(MCE_ROUTE_EARLY_CLOCKS)
    set ::mce_early_clocks_name MCE_ROUTE_EARLY_CLOCKS
    port_skew_begin
    source $::env(MCE_SCRIPT_DIR)/clock_early.tcl
    port_skew_end
  }
  if {[info exists ::env(MCE_ROUTE_PORT_SKEW)]} {
    set ::mce_port_skew $::env(MCE_ROUTE_PORT_SKEW)
    # MCE_ROUTE_PORT_SKEW_WINDOW = 0 leaves the step's window round out.
    if {[info exists ::env(MCE_ROUTE_PORT_SKEW_WINDOW)]} {
      set ::mce_port_skew_window $::env(MCE_ROUTE_PORT_SKEW_WINDOW)
    }
    source $::env(MCE_SCRIPT_DIR)/clock_port_skew.tcl
  }
  source $::env(MCE_SCRIPT_DIR)/clock_dont_touch.tcl
  route_repair_refresh
}
if {[info exists ::env(MCE_ROUTE_HOLD_CELLS)]} {
  foreach cell $::env(MCE_ROUTE_HOLD_CELLS) {
    unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_*]
  }
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
                 -max_buffer_percent $::env(MCE_ROUTE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    # RSZ-0060: the cap was reached; the buffers placed so far stay.
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "Hold repair stopped at its cap of $::env(MCE_ROUTE_HOLD_BUFFER_PERCENT)% more cells"
  }
  set_dont_use $::env(DONT_USE_CELLS)
  route_repair_refresh
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(MCE_REPAIR_ITERATIONS) -verbose
  route_repair_refresh
}
