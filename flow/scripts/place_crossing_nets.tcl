# Nets that cross a hardened block kept from placement repair
#
# A signal net whose driver and sinks lie on opposite sides of a block, over
# its height, runs straight over it on the layers above the block (M6 and M7
# at the top). The placement estimate gives every signal wire the
# platform's mean resistance, about 32 ohm/um, where M6 has 12, so design
# repair splits each such net with a long-wire buffer in its middle. Over a
# block there are no rows, and the legalizer moves those buffers to the
# nearest rows: on the top's fourth pass the pass-through hop's buffers from
# the middle of the east slices went into one stretch of the row channel,
# up to 70 um off the hop's straight line, and every routing, DRC and LVS
# marker of that pass lay there (runs/top_route_4.rst).
#
# Here every net whose pins span a slice's width (MCE_CROSSING_BLOCKS), and lie within its height
# or up to 15 um beyond it (the margin and the row channel beside it), and
# whose driver is a buffer or an inverter, gets a strong driver
# (MCE_CROSSING_BUFFER, MCE_CROSSING_INVERTER, in the driver's threshold
# flavour). The net is marked dont_touch, so that the repairs on the
# placement estimate do not split it; route_repair.tcl takes the mark off at
# global routing, where repair sees the routes' layers. The driver stays
# free: design repair stopped on a dont_touch driver (RSZ-3006) when it
# buffered the net ahead of it. Nets with other drivers are counted and left
# to the repair. Buffers that the timing-driven global placement has already
# put on such a path stay, so the path's first and last nets may still be
# repaired.
#
# Sourced as PRE_RESIZE_TCL, after global placement and before the first
# design repair.

set block [ord::get_db_block]
set db [ord::get_db]
# Supplies first: global_connect skips dont_touch instances (ODB-0383).
global_connect
set units [$block getDbUnitsPerMicron]
# The flow sources this file inside a procedure: what the procedure below
# reads is global.
set ::crossing_tolerance [expr {5.0 * $units}]
set ::crossing_margin [expr {15.0 * $units}]
# Only the blocks named in MCE_CROSSING_BLOCKS count: a first version took
# every block, so that nets round the output buffer's memories were kept too,
# and hold repair after the tree then stopped on one of them (RSZ-3009, a
# buffer before a dont_touch load).
set ::crossing_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MCE_CROSSING_BLOCKS)} {
    lappend ::crossing_blocks [$inst getBBox]
  }
}

proc crossing_over_block {points} {
  global crossing_blocks crossing_tolerance crossing_margin
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  foreach box $crossing_blocks {
    if {$x_low < [$box xMin] + $crossing_tolerance && $x_high > [$box xMax] - $crossing_tolerance
        && $y_low > [$box yMin] - $crossing_margin && $y_high < [$box yMax] + $crossing_margin} {
      return 1
    }
  }
  return 0
}

set kept 0
set sized 0
set other 0
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "" || [llength $points] < 2 || ![crossing_over_block $points]} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    incr other
    continue
  }
  if {[string match BUF* $master]} {
    set target $::env(MCE_CROSSING_BUFFER)_ASAP7_75t_$flavour
  } elseif {[string match INV* $master]} {
    set target $::env(MCE_CROSSING_INVERTER)_ASAP7_75t_$flavour
  } else {
    incr other
    continue
  }
  if {$master != $target} {
    set new_master [$db findMaster $target]
    if {$new_master == "NULL"} {
      utl::error FLW 741 "No cell $target for the driver of [$net getName]."
    }
    $driver swapMaster $new_master
    incr sized
  }
  $net setDoNotTouch 1
  incr kept
}
puts "Nets crossing a block kept from repair: $kept ($sized drivers sized up);\
  $other with other drivers left to repair"
