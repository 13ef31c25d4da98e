# Useful skew: registers clocked earlier
#
# A register whose own clock comes late against the capture clocks of its
# paths (::mce_early_clocks: pairs of instance and ps) is hung higher up its
# clock path, through buffers only, on the net whose late arrival lies
# nearest to its own less that amount. The caller repairs hold afterwards,
# for the paths into each moved register and its short paths out.
# ::mce_early_clocks_name names the setting in messages. Sourced by
# eco_routed.tcl and route_repair.tcl.

if {![llength [info procs eco_pin_arrival]]} {
  proc eco_pin_arrival {inst iterm} {
    return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  }
}
set block [ord::get_db_block]
set setting $::mce_early_clocks_name
foreach {name advance} $::mce_early_clocks {
  # A name or a pattern that matches one instance ('?' for the '$' that
  # synthesis puts in register names, which make would expand)
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set matches [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] $name]
    if {[llength $matches] != 1} {
      error "$setting: $name matches [llength $matches] instances"
    }
    set name [lindex $matches 0]
    set inst [$block findInst $name]
  }
  set clock_iterm [$inst findITerm CLK]
  set here [eco_pin_arrival $inst $clock_iterm]
  set target [expr {$here - $advance}]
  set net [$clock_iterm getNet]
  set from [$net getName]
  set best "NULL"
  set best_arrival $here
  for {set level 0} {$level < 16} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} break
    set input "NULL"
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
    set arrival [eco_pin_arrival $driver_inst $input]
    if {abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq "NULL"} {
    error "$setting: no earlier clock net for $name"
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  puts [format "Early clock: %s from %s (%.1f ps) to %s (%.1f ps at its buffer input)" \
    $name $from $here [$best getName] $best_arrival]
}
if {[llength $::mce_early_clocks]} {
  report_worst_slack -max
  report_worst_slack -min
}
