# Clock tree built from the floorplan
#
# Every channel between two macros (a pocket) is fed from its mouth, the
# first row above the macros, by a region buffer of its own, and no clock net
# has pins in two pockets or in a pocket and the open area below the
# macros' top. Below its region buffer a register sees either its clock
# gate and a leaf, or as many mid levels as the level sets and a leaf. The
# region buffers hang on branch buffers round a hub, and the hub on a chain
# of repeaters from the clock pin. The tree builder then finds every net
# buffered and leaves it, and cts_balance.tcl pads what is left.

# The flow sources this file inside a procedure, and the procedures below
# read these settings.
global units buffer_cell leaf_sinks leaf_reach macros pockets row_height inserted

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_cell $::env(MCE_TREE_BUFFER)
set leaf_sinks $::env(MCE_TREE_LEAF_SINKS)
set leaf_reach [expr {$::env(MCE_TREE_LEAF_REACH) * $units}]
set fanout $::env(MCE_TREE_FANOUT)
set region_sinks $::env(MCE_TREE_REGION_SINKS)
set span [expr {$::env(MCE_TREE_SPAN) * $units}]
set mid_levels $::env(MCE_TREE_MID_LEVELS)
set gate_leaves $::env(MCE_TREE_GATE_LEAVES)
set gate_master [[ord::get_db] findMaster $::env(MCE_TREE_GATE)]
if {$gate_master eq "NULL"} { utl::error FLW 771 "No clock gate cell $::env(MCE_TREE_GATE)." }
set clock_port [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]
set root_net [[$block findBTerm $clock_port] getNet]

source $::env(MCE_SCRIPT_DIR)/cts_pocket_query.tcl

# A point for a buffer of the open area: out of the macros and pockets,
# straight north to the first row above them.
proc ::tree_open_point {x y} {
  set index [::pocket_at $x $y]
  if {$index >= 0} {
    return [list $x [lindex $::pockets $index 4]]
  }
  set box [::macro_at $x $y]
  if {$box ne ""} {
    return [list $x [expr {[$box yMax] + $::row_height}]]
  }
  return [list $x $y]
}

proc ::tree_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Points as {item x y weight}; recursive halving along the longer side until
# a part has at most count items and every item lies within reach of its
# weighted centre.
proc ::tree_centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0.0
  foreach point $points {
    lassign $point item x y weight
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    set total [expr {$total + $weight}]
  }
  return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

proc ::tree_split {points count reach {weight_limit 0}} {
  lassign [::tree_centre $points] centre_x centre_y
  set far 0
  set x_min inf
  set x_max -inf
  set y_min inf
  set y_max -inf
  set weight 0
  foreach point $points {
    lassign $point item x y w
    set far [expr {max($far, abs($x - $centre_x) + abs($y - $centre_y))}]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    set weight [expr {$weight + $w}]
  }
  set small [expr {[llength $points] <= $count && $far <= $reach
                   && ($weight_limit == 0 || $weight <= $weight_limit)}]
  if {$small || [llength $points] < 2} { return [list $points] }
  set index [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  # Halve by weight, so that parts carry about the same number of registers
  set half [expr {$weight / 2.0}]
  set running 0
  set cut 1
  for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
    set running [expr {$running + [lindex $sorted $i 3]}]
    set cut [expr {$i + 1}]
    if {$running >= $half} break
  }
  return [concat [::tree_split [lrange $sorted 0 [expr {$cut - 1}]] $count $reach $weight_limit] \
                 [::tree_split [lrange $sorted $cut end] $count $reach $weight_limit]]
}

set inserted 0
# One buffer on net for load pins (db iterms), at x y in dbu; returns the
# buffer's db instance.
proc ::tree_buffer {net loads x y prefix} {
  set pins [lmap iterm $loads {::tree_sta_pin $iterm}]
  set buffer [insert_buffer -buffer_cell $::buffer_cell -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {$x / double($::units)}] [expr {$y / double($::units)}]] \
    -buffer_name $prefix -net_name ${prefix}_net]
  set inst [sta::sta_to_db_inst $buffer]
  $inst setSourceType TIMING
  [[$inst getFirstOutput] getNet] setSigType CLOCK
  incr ::inserted
  return $inst
}

proc ::tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

proc ::tree_region_of {x y} {
  set index [::pocket_at $x $y]
  return [expr {$index >= 0 ? "pocket$index" : "open"}]
}

# Clock gates
# Each gate gets one copy for each pocket that holds some of its registers,
# at that pocket's mouth, and the registers outside the pockets keep a gate
# at their centre in the open area. The largest group keeps the gate. Every
# gate is made the level's gate cell (the same function), which drives its
# leaves without a buffer: the RTL's ICGx1 in RVT takes 35 ps at SS into a
# single buffer input and over 80 ps into 10 fF.
set gates {}
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set groups {}
  foreach sink [$gclk getITerms] {
    if {![$sink isInputSignal]} continue
    lassign [$sink getAvgXY] found x y
    dict lappend groups [::tree_region_of $x $y] [list $sink $x $y]
  }
  set order [lsort -integer -decreasing -stride 2 -index 1 \
    [dict map {region members} $groups {llength $members}]]
  set index 0
  foreach {region count} $order {
    set members [dict get $groups $region]
    lassign [::tree_centre [lmap member $members {list {} [lindex $member 1] [lindex $member 2] 1}]] x y
    if {$region eq "open"} {
      lassign [::tree_open_point $x $y] x y
    } else {
      lassign [lindex $pockets [string range $region 6 end]] x_min x_max y_min y_max mouth
      set x [expr {max($x_min + $units, min($x, $x_max - $units - [$gate_master getWidth]))}]
      set y $mouth
    }
    if {$index == 0} {
      set gate $inst
      $gate swapMaster $gate_master
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_copy$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach member $members {
        set sink [lindex $member 0]
        $sink disconnect
        $sink connect $net
      }
      incr copies
    }
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    lappend gates [list $gate $region]
    incr index
  }
}
puts "Clock gates: [llength $gates], of them $copies copies for pockets"
global_connect
detailed_placement
estimate_parasitics -placement

# Leaves
# A leaf buffer drives at most leaf_sinks registers within leaf_reach of it.
# Where that would give a clock gate more than gate_leaves leaves, its leaves
# grow instead, so that the gate's own wire stays short.
proc ::tree_leaves {net sinks prefix {most 0}} {
  set points [lmap sink $sinks {
    lassign [$sink getAvgXY] found x y
    list $sink $x $y 1
  }]
  set count $::leaf_sinks
  set reach $::leaf_reach
  if {$most > 0 && [llength $sinks] > $most * $count} {
    set count [expr {int(ceil(double([llength $sinks]) / $most))}]
    set reach [expr {$reach * sqrt(double($count) / $::leaf_sinks)}]
  }
  set leaves {}
  foreach cluster [::tree_split $points $count $reach] {
    lassign [::tree_centre $cluster] x y
    set loads [lmap point $cluster {lindex $point 0}]
    lappend leaves [list [::tree_buffer $net $loads $x $y $prefix] [llength $loads]]
  }
  return $leaves
}

# Gated registers: gate, leaves
set tops {}
foreach entry $gates {
  lassign $entry gate region
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach sink [$gclk getITerms] {
    if {[$sink isInputSignal]} { lappend sinks $sink }
  }
  if {![llength $sinks]} continue
  ::tree_leaves $gclk $sinks clkleaf $gate_leaves
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  dict lappend tops $region [list [$gate findITerm CLK] $x $y [llength $sinks]]
}

# Ungated registers: leaves, then two levels within each region
# A macro's clock pin gets a leaf of its own, so that the balance can pad it
# alone.
set free {}
set macro_leaves {}
foreach sink [$root_net getITerms] {
  if {![$sink isInputSignal]} continue
  set master [[$sink getInst] getMaster]
  if {[string match ICG* [$master getName]]} continue
  lassign [$sink getAvgXY] found x y
  if {[$master isBlock]} {
    dict lappend macro_leaves [::tree_region_of $x $y] [list [::tree_buffer $root_net [list $sink] $x $y clkleaf] 1]
  } else {
    dict lappend free [::tree_region_of $x $y] $sink
  }
}
dict for {region sinks} $free {
  set leaves [::tree_leaves $root_net $sinks clkleaf]
  if {[dict exists $macro_leaves $region]} { lappend leaves {*}[dict get $macro_leaves $region] }
  set level [lmap leaf $leaves {
    set inst [lindex $leaf 0]
    lassign [[::tree_input $inst] getAvgXY] found x y
    list [::tree_input $inst] $x $y [lindex $leaf 1]
  }]
  dict set free $region $level
}

# Open regions
# The open area's leaves and gates are halved into regions of at most
# region_sinks registers; each pocket is one region.
set open_items {}
if {[dict exists $free open]} {
  foreach item [dict get $free open] { lappend open_items [concat free $item] }
}
if {[dict exists $tops open]} {
  foreach item [dict get $tops open] { lappend open_items [concat gate $item] }
}
set regions {}
set index 0
foreach part [::tree_split [lmap item $open_items {lrange $item 1 end}] 1000000 inf $region_sinks] {
  set members [lmap point $part {
    set found [lsearch -inline -index 1 $open_items [lindex $point 0]]
    list [lindex $found 0] {*}$point
  }]
  dict set regions open$index $members
  incr index
}
foreach region [lsort -unique [concat [dict keys $free] [dict keys $tops]]] {
  if {![string match pocket* $region]} continue
  set members {}
  if {[dict exists $free $region]} {
    foreach item [dict get $free $region] { lappend members [concat free $item] }
  }
  if {[dict exists $tops $region]} {
    foreach item [dict get $tops $region] { lappend members [concat gate $item] }
  }
  dict set regions $region $members
}

# Region buffers
# Ungated leaves get mid_levels levels of at most fanout loads each, about
# the delay of a clock gate.
set region_buffers {}
dict for {region members} $regions {
  set loads {}
  set leaves {}
  foreach member $members {
    lassign $member kind iterm x y weight
    if {$kind eq "gate"} {
      lappend loads $iterm
    } else {
      lappend leaves [list $iterm $x $y $weight]
    }
  }
  set level $leaves
  for {set stage 1} {$stage <= $mid_levels && [llength $level]} {incr stage} {
    set next {}
    foreach cluster [::tree_split $level $fanout inf] {
      lassign [::tree_centre $cluster] x y
      if {![string match pocket* $region]} { lassign [::tree_open_point $x $y] x y }
      set weight [tcl::mathop::+ {*}[lmap point $cluster {lindex $point 3}]]
      set inst [::tree_buffer $root_net [lmap point $cluster {lindex $point 0}] $x $y clkmid]
      lappend next [list [::tree_input $inst] $x $y $weight]
    }
    set level $next
  }
  lappend loads {*}[lmap point $level {lindex $point 0}]
  if {[string match pocket* $region]} {
    lassign [lindex $pockets [string range $region 6 end]] x_min x_max y_min y_max mouth
    set x [expr {($x_min + $x_max) / 2}]
    set y $mouth
  } else {
    set points [lmap member $members {list {} [lindex $member 2] [lindex $member 3] [lindex $member 4]}]
    lassign [::tree_open_point {*}[::tree_centre $points]] x y
  }
  set weight [tcl::mathop::+ {*}[lmap member $members {lindex $member 4}]]
  set inst [::tree_buffer $root_net $loads $x $y clkregion]
  lappend region_buffers [list [::tree_input $inst] $x $y $weight]
  puts [format "Region %s: %d registers, %d loads, buffer at (%.1f, %.1f)" $region $weight \
    [llength $loads] [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# Hub and branches
# The hub stands at the centre of the region buffers' extent, out of the
# macros; each branch takes the regions of one quarter round it.
set x_values [lmap point $region_buffers {lindex $point 1}]
set y_values [lmap point $region_buffers {lindex $point 2}]
lassign [::tree_open_point [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$y_values] + [tcl::mathfunc::max {*}$y_values]) / 2}]] hub_x hub_y
set quarters {}
foreach point $region_buffers {
  lassign $point iterm x y
  dict lappend quarters [expr {($x >= $hub_x) + 2 * ($y >= $hub_y)}] $point
}
set branches {}
# A branch stands half way from the hub to its regions' centre, so that the
# hub's wires and the branch's are about as long.
dict for {quarter points} $quarters {
  lassign [::tree_centre [lmap point $points {list {} {*}[lrange $point 1 2] 1}]] x y
  lassign [::tree_open_point [expr {($x + $hub_x) / 2}] [expr {($y + $hub_y) / 2}]] x y
  set inst [::tree_buffer $root_net [lmap point $points {lindex $point 0}] $x $y clkbranch]
  lappend branches [::tree_input $inst]
  puts [format "Branch %d: %d regions, buffer at (%.1f, %.1f)" $quarter [llength $points] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
set hub [::tree_buffer $root_net $branches $hub_x $hub_y clkhub]
puts [format "Hub at (%.1f, %.1f)" [expr {$hub_x / double($units)}] [expr {$hub_y / double($units)}]]

# Trunk
# Repeaters every span from the hub to the clock pin, along the side of the
# L whose corner lies out of the macros.
set pin [lindex [[$block findBTerm $clock_port] getBPins] 0]
set core [$block getCoreArea]
set margin [expr {2 * $units}]
set pin_x [expr {max([$core xMin] + $margin, min([[$pin getBBox] xCenter], [$core xMax] - $margin))}]
set pin_y [expr {max([$core yMin] + $margin, min([[$pin getBBox] yCenter], [$core yMax] - $margin))}]
if {[::macro_at $pin_x $hub_y] eq "" && [::pocket_at $pin_x $hub_y] < 0} {
  set corner [list $pin_x $hub_y]
} else {
  set corner [list $hub_x $pin_y]
}
set path [list [list $hub_x $hub_y] $corner [list $pin_x $pin_y]]
set length [expr {abs($hub_x - [lindex $corner 0]) + abs($hub_y - [lindex $corner 1])
                  + abs([lindex $corner 0] - $pin_x) + abs([lindex $corner 1] - $pin_y)}]
set count [expr {int(ceil(double($length) / $span))}]
set load [::tree_input $hub]
for {set step 1} {$step < $count} {incr step} {
  set along [expr {$step * double($length) / $count}]
  set first [expr {abs($hub_x - [lindex $corner 0]) + abs($hub_y - [lindex $corner 1])}]
  if {$along <= $first} {
    set fraction [expr {$first > 0 ? $along / $first : 0}]
    set x [expr {$hub_x + $fraction * ([lindex $corner 0] - $hub_x)}]
    set y [expr {$hub_y + $fraction * ([lindex $corner 1] - $hub_y)}]
  } else {
    set rest [expr {$length - $first}]
    set fraction [expr {($along - $first) / $rest}]
    set x [expr {[lindex $corner 0] + $fraction * ($pin_x - [lindex $corner 0])}]
    set y [expr {[lindex $corner 1] + $fraction * ($pin_y - [lindex $corner 1])}]
  }
  set load [::tree_input [::tree_buffer $root_net [list $load] $x $y clktrunk]]
}
# The root buffer stands at the pin, so that the port drives one short wire.
::tree_buffer $root_net [list $load] $pin_x $pin_y clkroot
puts [format "Trunk: %.1f um from the clock pin to the hub, %d repeaters" \
  [expr {$length / double($units)}] [expr {$count - 1}]]
puts "Clock tree from the floorplan: $inserted buffers"
