# Clock trunk to the edge groups and the hardened blocks
#
# The port's root buffer feeds two branches: one to a buffer at each block
# clock pin, and the level's trunk to a hub at the centre of those pins. The
# hub drives the tree builder's tree and one branch to each edge group that
# cts_trunk_detach.tcl took off. Each branch gets as many buffers as the
# deepest one, repeaters spread along its path and a tree of equal parts, so
# that cts_balance.tcl has little left to pad.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(MCE_CLOCK_REPEATER)]
# Spans are planned a tenth short of the limit, so that pin offsets do not
# make cts_long_wires.tcl cut them again; on the first trunk it doubled the
# repeaters from the port to the hub.
set ::trunk_span [expr {0.9 * $::env(MCE_CLOCK_SPAN) * $units}]
set span $::trunk_span
# Leaf pins lie within a span of their buffer. With the far-sink reach
# instead, the tree for the gated output registers was six levels deep, its
# gate's clock came 412 ps ahead of the port registers' mean, and
# out_ready's path to the gate's enable missed the gating check by 105 ps.
set ::trunk_reach [expr {0.9 * $::env(MCE_CLOCK_SPAN) * $units}]
set ::trunk_leaf $::env(MCE_TRUNK_LEAF)
set ::trunk_count 0

# Row boxes, for putting each new buffer on a row
set ::trunk_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::trunk_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::trunk_on_row {x y} {
  set best {}
  foreach row $::trunk_rows {
    lassign $row x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1)}]
    set cy [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  return [lrange $best 1 2]
}

# A path from (x0, y0) to (x1, y1): upright, along a row that runs the whole
# way, then upright again. Of the rows that cover the horizontal leg with no
# gap longer than half a span, the one that gives the shortest path is
# taken, so that every repeater finds a row near its place.
proc ::trunk_path {x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set lines {}
  foreach row $::trunk_rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$rx1 < $left || $rx0 > $right} continue
    dict lappend lines [expr {($ry0 + $ry1) / 2}] [list $rx0 $rx1]
  }
  set best {}
  dict for {y pieces} $lines {
    set reached $left
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece rx0 rx1
      if {$rx0 - $reached > $::trunk_span / 2} break
      set reached [expr {max($reached, $rx1)}]
    }
    if {$right - $reached > $::trunk_span / 2} continue
    set length [expr {abs($y - $y0) + abs($y1 - $y)}]
    if {![llength $best] || $length < [lindex $best 0]} { set best [list $length $y] }
  }
  set y [expr {[llength $best] ? [lindex $best 1] : $y0}]
  return [list $x0 $y0 $x0 $y $x1 $y $x1 $y1]
}

# A buffer at (x, y) in dbu on input_net; returns its output net
proc ::trunk_buffer {input_net x y} {
  set block [ord::get_db_block]
  set name "clktrunk_[incr ::trunk_count]"
  set inst [odb::dbInst_create $block $::trunk_master $name]
  lassign [::trunk_on_row $x $y] x y
  $inst setLocation [expr {int($x - [$::trunk_master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# Length of a path through points {x y ...}, and count points spread evenly
# along it, the last one short of its end
proc ::trunk_path_length {points} {
  set length 0
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc ::trunk_path_points {points count} {
  set total [::trunk_path_length $points]
  set found {}
  for {set k 1} {$k <= $count} {incr k} {
    set target [expr {$total * $k / double($count + 1)}]
    set walked 0.0
    for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
      lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
      set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$walked + $step >= $target && $step > 0} {
        set share [expr {($target - $walked) / $step}]
        lappend found [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
        break
      }
      set walked [expr {$walked + $step}]
    }
  }
  return $found
}

# Repeaters along a path; returns the net at its end
proc ::trunk_chain {input_net points count} {
  set net $input_net
  foreach {x y} [::trunk_path_points $points $count] {
    set net [::trunk_buffer $net $x $y]
  }
  return $net
}

proc ::trunk_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc ::trunk_halves {sinks} {
  if {[llength $sinks] < 2} { return [list $sinks] }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Quarters, or halves where the sinks lie along a line: a line's quarters
# lie at one and three eighths of it from its centre, and the gated output
# registers along the south edge then came 70 ps apart on the outer ones.
proc ::trunk_quarters {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) > 2.5 * max(min($width, $height), 1)} {
    return [::trunk_halves $sinks]
  }
  set quarters {}
  foreach half [::trunk_halves $sinks] {
    if {[llength $half] < 2} {
      lappend quarters $half
    } else {
      lappend quarters {*}[::trunk_halves $half]
    }
  }
  return $quarters
}

# Levels below a group's first buffer: the fewest with every leaf at most
# MCE_TRUNK_LEAF pins, none of them beyond the reach of its buffer
proc ::trunk_fits {sinks depth} {
  if {$depth == 0} {
    if {[llength $sinks] > $::trunk_leaf} { return 0 }
    lassign [::trunk_centre $sinks] x y
    foreach sink $sinks {
      if {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y) > $::trunk_reach} { return 0 }
    }
    return 1
  }
  foreach quarter [::trunk_quarters $sinks] {
    if {![::trunk_fits $quarter [expr {$depth - 1}]]} { return 0 }
  }
  return 1
}

proc ::trunk_depth {sinks} {
  set depth 0
  while {$depth < 8 && ![::trunk_fits $sinks $depth]} { incr depth }
  return $depth
}

proc ::trunk_repeaters {x y parts} {
  set reach 0
  foreach part $parts {
    lassign [::trunk_centre $part] px py
    set reach [expr {max($reach, abs($px - $x) + abs($py - $y))}]
  }
  return [expr {max(0, int(ceil($reach / double($::trunk_span))) - 1)}]
}

# A tree of equal parts: a buffer at the centre of the sinks drives one
# buffer at the centre of each quarter (the sinks split in two along their
# longer side, twice) or half, down to depth levels. Where a quarter's centre lies
# beyond the span, every quarter gets the same number of repeaters.
proc ::trunk_tree {input_net sinks depth} {
  lassign [::trunk_centre $sinks] x y
  set net [::trunk_buffer $input_net $x $y]
  if {$depth == 0} {
    foreach sink $sinks { [lindex $sink 0] connect $net }
    return
  }
  set quarters [::trunk_quarters $sinks]
  set repeaters [::trunk_repeaters $x $y $quarters]
  foreach quarter $quarters {
    lassign [::trunk_centre $quarter] qx qy
    ::trunk_tree [::trunk_chain $net [list $x $y $qx $qy] $repeaters] $quarter [expr {$depth - 1}]
  }
}

proc ::trunk_sinks {pins} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin $pins {
    lassign $pin inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}


# The tree builder's tree: the loads of the first clock net below the port
# that fans out. The buffers on the way there come out, because the hub
# takes their place.
set trunk_clock [get_clocks $::env(MCE_TRUNK_CLOCK)]
set port [$block findBTerm [get_full_name [lindex [get_property $trunk_clock sources] 0]]]
set port_net [$port getNet]
set net $port_net
set feeders {}
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  set output [$inst getFirstOutput]
  if {[[$inst getMaster] isBlock] || $output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} break
  lappend feeders $inst
  set net [$output getNet]
}
set tree_loads $loads
foreach iterm $tree_loads { $iterm disconnect }
foreach inst [lreverse $feeders] {
  set output_net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "Clock trunk: [llength $tree_loads] tree builder loads, [llength $feeders] feeder buffers removed"

# Root at the clock port, and the level's trunk buffer beside it
set box [$port getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
set root_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
set root_net [::trunk_buffer $port_net $root_x $root_y]
set trunk_net [::trunk_buffer $root_net $root_x $root_y]

# Hub at the centre of the blocks' clock pins, else of the core
set block_sinks [::trunk_sinks [lmap entry $::mce_block_clocks {lrange $entry 0 1}]]
if {[llength $block_sinks]} {
  lassign [::trunk_centre $block_sinks] hub_x hub_y
} else {
  set core [$block getCoreArea]
  set hub_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set hub_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
}
set spine_path [::trunk_path $root_x $root_y $hub_x $hub_y]
set spine_repeaters [expr {max(0, int(ceil([::trunk_path_length $spine_path] / double($span))) - 1)}]

# Blocks: repeaters down to the hub, then a buffer at each pin. One buffer
# for all four slices drove 60 fF of pins and read 140 ps of slew at TT.
if {[llength $block_sinks]} {
  set net [::trunk_chain $root_net $spine_path $spine_repeaters]
  set net [::trunk_buffer $net $hub_x $hub_y]
  foreach sink $block_sinks {
    lassign $sink iterm x y
    $iterm connect [::trunk_buffer $net $x $y]
  }
  puts [format "Clock trunk: %d block clock pins at (%.1f, %.1f) behind %d repeaters" \
    [llength $block_sinks] [expr {$hub_x / $units}] [expr {$hub_y / $units}] $spine_repeaters]
}

# The level's hub
set net [::trunk_chain $trunk_net $spine_path $spine_repeaters]
set hub_net [::trunk_buffer $net $hub_x $hub_y]
foreach iterm $tree_loads { $iterm connect $hub_net }

# Gated edge trees: the gate's output net drives a tree of its registers,
# and the gate gets a branch of its own from the hub, matched with the
# edge branches by the gate and the levels behind it.
set plans {}
set gates {}
foreach entry $::mce_edge_gates {
  lassign $entry gate net_name pins
  set sinks [::trunk_sinks $pins]
  set depth [::trunk_depth $sinks]
  set gate_inst [$block findInst $gate]
  lassign [[$gate_inst getFirstOutput] getAvgXY] found x y
  set repeaters [::trunk_repeaters $x $y [list $sinks]]
  lassign [::trunk_centre $sinks] centre_x centre_y
  ::trunk_tree [::trunk_chain [$block findNet $net_name] [list $x $y $centre_x $centre_y] $repeaters] \
    $sinks $depth
  dict set gates $gate 1
  lappend plans [list $gate gate [expr {$repeaters + $depth + 2}] $x $y]
}

# Edge branches, matched in buffer count
dict for {edge pins} $::mce_edge_sinks {
  set sinks {}
  foreach sink [::trunk_sinks $pins] {
    set inst [[lindex $sink 0] getInst]
    if {[dict exists $gates [$inst getName]]} {
      dict set gates [$inst getName] [lindex $sink 0]
    } else {
      lappend sinks $sink
    }
  }
  if {![llength $sinks]} continue
  set depth [::trunk_depth $sinks]
  lassign [::trunk_centre $sinks] x y
  lappend plans [list $edge $sinks [expr {$depth + 1}] $x $y]
}
set deepest 0
set planned {}
foreach plan $plans {
  lassign $plan name sinks below x y
  set path [::trunk_path $hub_x $hub_y $x $y]
  set repeaters [expr {max(0, int(ceil([::trunk_path_length $path] / double($span))) - 1)}]
  set deepest [expr {max($deepest, $repeaters + $below)}]
  lappend planned [list {*}$plan $path $repeaters]
}
foreach plan $planned {
  lassign $plan name sinks below x y path repeaters
  set repeaters [expr {$deepest - $below}]
  set net [::trunk_chain $hub_net $path $repeaters]
  if {$sinks eq "gate"} {
    [dict get $gates $name] connect $net
    puts [format "Clock trunk: gate %s, %.1f um from the hub, %d repeaters" \
      $name [expr {[::trunk_path_length $path] / $units}] $repeaters]
  } else {
    ::trunk_tree $net $sinks [expr {$below - 1}]
    puts [format "Clock trunk: %s edge, %d pins, %.1f um from the hub along y %.1f um, %d repeaters, tree of %d levels" \
      $name [llength $sinks] [expr {[::trunk_path_length $path] / $units}] [expr {[lindex $path 3] / $units}] \
      $repeaters [expr {$below - 1}]]
  }
}
puts "Clock trunk: $::trunk_count buffers"
