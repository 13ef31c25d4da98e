# Clock repeaters: a buffer halfway along a long leaf wire
#
# ::mce_clock_repeaters holds pairs of a register's name (a pattern that
# matches one instance, '?' for the '$' in register names) and a buffer
# cell. The register's clock pin is cut from its net and driven by a new
# buffer of that cell, placed halfway between the net's driver and the pin,
# so that neither half of the wire is long enough to break the clock-pin
# slew limit. The caller repairs hold afterwards, since the register is
# then clocked one buffer later. Sourced by eco_routed.tcl.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach {name cell} $::mce_clock_repeaters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set matches [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] $name]
    if {[llength $matches] != 1} {
      error "ECO_CLOCK_REPEATERS: $name matches [llength $matches] instances"
    }
    set inst [$block findInst [lindex $matches 0]]
  }
  if {![llength [get_lib_cells -quiet */$cell]]} {
    error "ECO_CLOCK_REPEATERS: no cell $cell"
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    error "ECO_CLOCK_REPEATERS: [$inst getName] has no connected CLK pin"
  }
  set net [$clock_iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO_CLOCK_REPEATERS: the clock net [$net getName] of [$inst getName] has no driver"
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$clock_iterm getAvgXY] found px py
  set x [expr {($dx + $px) / 2.0 / $micron}]
  set y [expr {($dy + $py) / 2.0 / $micron}]
  set pin [get_pins "[$inst getName]/CLK"]
  set before [get_property $pin arrival_max_rise]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [get_nets [$net getName]] \
    -load_pins $pin -location [list $x $y] -buffer_name clkrepeat -net_name clkrepeat_net
  puts [format "Clock repeater: %s behind %s at (%.1f, %.1f) um on %s, %.1f um from its driver (%.1f to %.1f ps)" \
    [$inst getName] $cell $x $y [$net getName] \
    [expr {(abs($dx - $px) + abs($dy - $py)) / double($micron)}] \
    $before [get_property $pin arrival_max_rise]]
}
if {[llength $::mce_clock_repeaters]} {
  report_worst_slack -max
  report_worst_slack -min
}
