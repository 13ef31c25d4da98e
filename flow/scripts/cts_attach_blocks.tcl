# Hardened blocks on a branch of their own, the rest behind a common trunk
#
# The blocks detached by cts_detach_blocks.tcl go back on the first clock
# net below their clock's port that has a cell driver (the port's buffer, or
# one placed here at the port), and everything that the tree builder hung on
# that net moves behind one new trunk buffer. cts_long_wires.tcl then cuts
# the blocks' nets into spans, and the shared padding of cts_balance.tcl goes
# ahead of the trunk, where every register and clock gate of the level has
# it in common (MCE_CLOCK_SHARE).

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_cell $::env(MCE_CLOCK_REPEATER)
estimate_parasitics -placement

proc ::attach_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::attach_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

# One root net for each clock net that the blocks left
set roots {}
foreach entry $::mce_block_clocks {
  lassign $entry inst_name mterm_name net_name
  dict lappend roots $net_name [list $inst_name $mterm_name]
}

dict for {net_name pins} $roots {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 752 "The blocks' clock net $net_name is gone after the tree."
  }
  # Follow single repeaters down to the net that fans out
  while {1} {
    set loads [::attach_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} break
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} break
    set net $next
  }

  # A net that its port drives gets a buffer at the port first.
  if {[$net getFirstOutput] eq "NULL" || [$net getFirstOutput] eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set loads [lmap iterm [::attach_loads $net] {get_pins [::attach_pin_name $iterm]}]
    set buffer [insert_buffer -buffer_cell $trunk_cell -net [get_nets [$net getName]] \
      -load_pins $loads -location [list $x $y] -buffer_name clkroot -net_name clknet_root]
    set net [[[sta::sta_to_db_inst $buffer] getFirstOutput] getNet]
    $net setSigType CLOCK
  }
  # The trunk: everything on that net moves behind one buffer at their centre
  set loads [::attach_loads $net]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $loads] / $units}]
  set y [expr {$sum_y / [llength $loads] / $units}]
  set buffer [insert_buffer -buffer_cell $trunk_cell -net [get_nets [$net getName]] \
    -load_pins [lmap iterm $loads {get_pins [::attach_pin_name $iterm]}] \
    -location [list $x $y] -buffer_name clktrunk -net_name clknet_trunk]
  [[[sta::sta_to_db_inst $buffer] getFirstOutput] getNet] setSigType CLOCK
  puts [format "Clock trunk %s at (%.1f, %.1f) ahead of %d loads of %s" \
    [get_full_name $buffer] $x $y [llength $loads] [$net getName]]

  foreach pin $pins {
    lassign $pin inst_name mterm_name
    [[$block findInst $inst_name] findITerm $mterm_name] connect $net
    puts "$inst_name/$mterm_name on [$net getName]"
  }
}
detailed_placement
