# Useful skew: registers clocked later
#
# ::mce_late_clocks_file lists registers whose capture clock comes too early
# for the path into them, one a line: the instance's name as the database
# holds it, a tab, and the delay cell to hang it behind. The registers of
# one clock net that name the same cell share one new cell of that kind,
# placed at the first one's clock pin and driving their clock pins alone.
# '#' starts a comment. The caller repairs hold afterwards, for the paths
# into each moved register (the scan path from its chain neighbour among
# them). Sourced by eco_routed.tcl.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set listing [open $::mce_late_clocks_file]
set groups {}
foreach line [split [read $listing] "\n"] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 2} {
    error "$::mce_late_clocks_file: not an instance and a cell: $line"
  }
  lassign $fields name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$::mce_late_clocks_file: no instance $name"
  }
  if {![llength [get_lib_cells -quiet */$cell]]} {
    error "$::mce_late_clocks_file: no cell $cell"
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    error "$::mce_late_clocks_file: $name has no connected CLK pin"
  }
  dict lappend groups [list [[$clock_iterm getNet] getName] $cell] $inst
}
close $listing
if {![dict size $groups]} {
  error "$::mce_late_clocks_file lists no register"
}
set count 0
dict for {key insts} $groups {
  lassign $key net_name cell
  set pins {}
  set before {}
  foreach inst $insts {
    set pin [get_pins "[$inst getName]/CLK"]
    lappend pins $pin
    lappend before [get_property $pin arrival_max_rise]
  }
  lassign [[[lindex $insts 0] findITerm CLK] getAvgXY] found x y
  # The flow's list bars the kit's delay cells; the caller sets it again.
  unset_dont_use [get_lib_cells */$cell]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [get_nets $net_name] \
    -load_pins $pins -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name clklate -net_name clklate_net
  foreach inst $insts old $before {
    set now [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    puts [format "Late clock: %s behind %s on %s (%.1f to %.1f ps)" \
      [$inst getName] $cell $net_name $old $now]
  }
  incr count
}
puts "Late clock: [dict size $groups] delay cells before the clock pins of the listed registers"
report_worst_slack -max
report_worst_slack -min
