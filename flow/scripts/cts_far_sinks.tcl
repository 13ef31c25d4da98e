# Buffers for far clock sinks
#
# The tree builder drives the sinks of a small gated net straight from its
# H-tree leaves, which it places from the net's bounding box. Where a gate's
# registers lie in two groups, some sinks end up 30 to 95 um from their
# driver, and on the routed slice those pins saw up to 198 ps of slew at the
# typical corner against the 60 ps limit. Each group of far sinks gets a
# buffer of its own at its centre. Only register and clock gate pins count,
# because the tree's own buffers are far apart by design.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(MCE_CLOCK_REACH) * $units}]
set cluster [expr {$::env(MCE_CLOCK_CLUSTER) * $units}]

# The SRAM clock pins joined the tree after the last estimate, and the
# buffer insertion below stops on stale parasitics (EST-0104).
estimate_parasitics -placement

set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal] || [[$sink getMTerm] getName] ne "CLK"} continue
    lassign [$sink getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list [$sink getInst] [$sink getMTerm] $x $y]
    }
  }
  if {[llength $far] > 0} {
    lappend far_nets [list [$net getName] $far]
  }
}

set added 0
foreach entry $far_nets {
  lassign $entry net_name far
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed_inst seed_mterm seed_x seed_y
    set members {}
    set rest {}
    foreach sink $far {
      lassign $sink inst mterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $cluster} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest

    set sum_x 0
    set sum_y 0
    set pins {}
    foreach sink $members {
      lassign $sink inst mterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins "[$inst getName]/[$mterm getName]"]
    }
    set centre_x [expr {$sum_x / double([llength $members]) / $units}]
    set centre_y [expr {$sum_y / double([llength $members]) / $units}]
    incr added
    set buffer [insert_buffer -buffer_cell $::env(MCE_CLOCK_FAR_BUFFER) -net [get_nets $net_name] \
      -load_pins $pins -location [list $centre_x $centre_y] \
      -buffer_name clkfar -net_name clknet_far]
    [[[sta::sta_to_db_inst $buffer] getFirstOutput] getNet] setSigType CLOCK
    puts [format "%s: %d far sinks on a buffer at (%.1f, %.1f)" $net_name \
      [llength $members] $centre_x $centre_y]
  }
}
puts "Far clock sinks: $added buffers"
