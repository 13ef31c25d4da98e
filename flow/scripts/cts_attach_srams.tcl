# SRAM clock pins join the register tree

set block [ord::get_db_block]
foreach entry $::mce_sram_clocks {
  lassign $entry name root registers
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y

  # Leaf nets of the SRAM's own clock among its registers, the nearest driver
  set best ""
  set best_distance 0
  foreach register $registers {
    set sink [[$block findInst [lindex $register 0]] findITerm [lindex $register 1]]
    set net [$sink getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf found for $name (was on $root)"
  }
  $pin connect $best
  puts [format "%s clock on %s, driver %.1f um away" $name [$best getName] \
    [expr {$best_distance / 1000.0}]]
}
