# Port registers to their mean
#
# Sign-off holds every port register of a clock within 5% of the period of
# their mean arrival. A clk_core port register more than ::mce_port_skew ps
# later than the mean is hung higher up its own clock path, through buffers
# only, on the net whose late arrival lies nearest to the mean, and one that
# much earlier gets pad cells ahead of its clock pin. A net qualifies only
# with a pin within MCE_CLOCK_REACH um of the moved pin. Where most
# registers of a leaf net are off to the same side, the leaf's buffer is
# moved or padded for all of them. Sourced by eco_routed.tcl and by
# route_repair.tcl.
#
# A caller may define three procedures around the edits: port_skew_begin
# before the clock pins move, port_skew_pads before the pad cells go in,
# and port_skew_end after each round of edits. After global routing they
# open an incremental global route, switch the estimate to placement while
# insert_buffer runs (it stops on EST-0104 where nets changed since the last
# estimate, and cannot open the router's incremental mode a second time),
# and route the changed nets and estimate on their routes again, so that
# the second round and the repair after it read every new net with a wire.
proc port_skew_hook {name} {
  if {[llength [info procs $name]]} { $name }
}

if {![llength [info procs eco_pin_arrival]]} {
  proc eco_pin_arrival {inst iterm} {
    return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  }
}
set block [ord::get_db_block]

proc eco_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return "NULL"
}
# Nearest pin of a net to a point, as {distance iterm}, in dbu
proc eco_nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $iterm] }
  }
  return $best
}
# A candidate net is judged by the arrival at its pin nearest the moved pin,
# which must lie within reach: on the first sixth-pass ECO, a register hung
# on a long net by the arrival at that net's far end read 119 ps of wire at
# global route.
proc eco_earlier_net {iterm inst target reach} {
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  set best "NULL"
  set best_arrival [eco_pin_arrival $inst $iterm]
  for {set level 0} {$level < 16} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} break
    set input [eco_clock_input $driver_inst]
    if {$input eq "NULL"} break
    set net [$input getNet]
    lassign [eco_nearest_pin $net $x $y] distance nearest
    if {$distance > $reach} continue
    set arrival [eco_pin_arrival [$nearest getInst] $nearest]
    if {abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival $arrival
    }
  }
  return [list $best $best_arrival]
}
set limit $::mce_port_skew
set micron [$block getDbUnitsPerMicron]
set reach [expr {$::env(MCE_CLOCK_REACH) * $micron}]
set pad_cell BUFx4_ASAP7_75t_L
set pad_delay 25.0
set data_in {}
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk_core hclk rst_core_n hresetn}} continue
  if {[string match scan_* [get_full_name $port]]} continue
  lappend data_in $port
}
set data_out {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_out $port }
}
set registers {}
foreach path [find_timing_paths -from $data_in -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} { lappend registers [get_cells -of_objects $pin] }
}
foreach path [find_timing_paths -to $data_out -path_delay max -group_path_count 100000 \
    -endpoint_path_count 4] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} { lappend registers [get_cells -of_objects $pin] }
}
# Clock gates are left to the tree.
set clock_pins {}
set arrivals {}
set seen {}
foreach cell $registers {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $seen [$inst getName]]} continue
  dict set seen [$inst getName] 1
  if {[[$inst getMaster] isBlock] || [get_property $cell is_clock_gate]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {get_name $clock}]
  if {$clocks ne "clk_core"} continue
  lappend clock_pins $iterm
  lappend arrivals [eco_pin_arrival $inst $iterm]
}
if {![llength $arrivals]} {
  utl::error FLW 761 "Port skew: no clk_core port register found."
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "Port skew: %d clk_core port registers, mean arrival %.1f ps, %.1f to %.1f ps" \
  [llength $clock_pins] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Off registers by leaf net
set off {}
foreach iterm $clock_pins arrival $arrivals {
  set gap [expr {$arrival - $mean}]
  if {abs($gap) <= $limit} continue
  dict lappend off [[$iterm getNet] getName] [list $iterm $gap]
}
set moved 0
set padded 0
set joined {}
# Early registers are padded after every move, so that no pad cell goes in
# on a net whose parasitics a move has made stale.
set early {}
port_skew_hook port_skew_begin
dict for {net_name items} $off {
  set net [$block findNet $net_name]
  # A leaf net that also drives buffers, gates or macros keeps its driver
  # where it is, so that the nets below it are not shifted too.
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]
        || [string match {ICG*} [$master getName]]} {
      set leaf 0
    }
  }
  set late [llength [lsearch -all -index 1 -regexp $items {^[0-9]}]]
  set gaps [lmap item $items {lindex $item 1}]
  set gap [expr {[tcl::mathop::+ {*}$gaps] / double([llength $gaps])}]
  set driver [[$net getFirstOutput] getInst]
  set whole [expr {$leaf && 2 * [llength $items] > $sinks && ($late == 0 || $late == [llength $items])
                   && [string match BUF* [[$driver getMaster] getName]]}]
  # A leaf buffer that has no earlier net above it (a clock gate drives it)
  # leaves its registers to move one by one.
  set singles [lmap item $items {list [lindex $item 0] [[lindex $item 0] getInst] [lindex $item 1]}]
  if {$whole} {
    set targets [list [list [eco_clock_input $driver] $driver $gap]]
  } else {
    set targets $singles
  }
  while {[llength $targets]} {
    set target [lindex $targets 0]
    set targets [lrange $targets 1 end]
    lassign $target iterm inst gap
    if {$gap > 0} {
      lassign [eco_earlier_net $iterm $inst [expr {[eco_pin_arrival $inst $iterm] - $gap}] $reach] best arrival
      if {$best eq "NULL" && $inst eq $driver} {
        set targets $singles
        continue
      }
      if {$best eq "NULL"} continue
      # Two more loads a net at most, so that a move does not slow the
      # nets that it joins: without the cap, 108 registers went onto one.
      if {[dict exists $joined [$best getName]] && [dict get $joined [$best getName]] >= 2} continue
      dict incr joined [$best getName]
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "Port skew: %s %.1f ps late, clock from %s" [$inst getName] $gap [$best getName]]
    } else {
      set count [expr {int(round(-$gap / $pad_delay))}]
      lappend early [list $iterm $count]
      puts [format "Port skew: %s %.1f ps early, %d pad cells" [$inst getName] [expr {-$gap}] $count]
    }
  }
}
proc eco_pad_pin {iterm count cell} {
  lassign [$iterm getAvgXY] found x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] \
      -load_pins $pin -location $location -buffer_name ecoclkpad -net_name ecoclkpad_net
  }
}
port_skew_hook port_skew_pads
foreach item $early {
  lassign $item iterm count
  eco_pad_pin $iterm $count $pad_cell
  incr padded $count
}
port_skew_hook port_skew_end
puts "Port skew: port registers off the mean on [dict size $off] leaf nets, $moved clock pins moved, $padded pad cells"
set arrivals [lmap iterm $clock_pins {eco_pin_arrival [$iterm getInst] $iterm}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "Port skew: port registers now at mean %.1f ps, %.1f to %.1f ps" \
  $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Late registers that could not move set the window
# Every port register more than twice the limit below the latest gets pad
# cells towards the window's middle, a whole leaf at once where the leaf
# holds registers only, without passing the latest. A caller that sets
# ::mce_port_skew_window to 0 leaves this round out.
if {[info exists ::mce_port_skew_window] && !$::mce_port_skew_window} {
  puts "Port skew: the window round is left out"
  return
}
set latest [tcl::mathfunc::max {*}$arrivals]
set floor [expr {$latest - 2 * $limit}]
set middle [expr {$latest - $limit}]
set low {}
foreach iterm $clock_pins arrival $arrivals {
  if {$arrival < $floor} { dict lappend low [[$iterm getNet] getName] [list $iterm $arrival] }
}
set raised 0
port_skew_hook port_skew_begin
port_skew_hook port_skew_pads
dict for {net_name items} $low {
  set net [$block findNet $net_name]
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} { set leaf 0 }
  }
  set driver [[$net getFirstOutput] getInst]
  set times [lmap item $items {lindex $item 1}]
  if {$leaf && [llength $items] == $sinks && [string match BUF* [[$driver getMaster] getName]]} {
    set mean_here [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set count [expr {int(round(($middle - $mean_here) / $pad_delay))}]
    set room [expr {int(($latest - [tcl::mathfunc::max {*}$times]) / $pad_delay)}]
    set count [expr {min($count, $room)}]
    if {$count > 0} {
      eco_pad_pin [eco_clock_input $driver] $count $pad_cell
      incr raised $count
    }
    continue
  }
  foreach item $items {
    lassign $item iterm arrival
    set count [expr {int(round(($middle - $arrival) / $pad_delay))}]
    if {$count > 0} {
      eco_pad_pin $iterm $count $pad_cell
      incr raised $count
    }
  }
}
port_skew_hook port_skew_end
set arrivals [lmap iterm $clock_pins {eco_pin_arrival [$iterm getInst] $iterm}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "Port skew: %d pad cells up to the window %.1f to %.1f ps; port registers at mean %.1f ps, %.1f to %.1f ps" \
  $raised $floor $latest $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
foreach item [lrange [lsort -real -decreasing -index 1 [lmap iterm $clock_pins arrival $arrivals {list $iterm $arrival}]] 0 9] {
  lassign $item iterm arrival
  puts [format "Port skew: late port register %s at %.1f ps on %s" [[$iterm getInst] getName] $arrival [[$iterm getNet] getName]]
}
report_worst_slack -max
report_worst_slack -min
