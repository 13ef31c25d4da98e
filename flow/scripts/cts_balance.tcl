# Clock group balancing on the built tree

namespace eval ::cts_balance {
  # One signal input and one output: a tree buffer or inverter
  proc is_repeater {inst} {
    if {[[$inst getMaster] isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
  }

  proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { return $iterm }
    }
    return "NULL"
  }

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
  }

  proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # Late arrival at the slow corner, in ps
  proc arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  }

  proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  proc is_register {inst gates} {
    return [expr {![is_repeater $inst] && ![[$inst getMaster] isBlock]
                  && ![dict exists $gates [$inst getName]]}]
  }

  # Register clock pins below a net, through repeaters only
  proc registers_below {net} {
    set found {}
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend found {*}[registers_below $next] }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found $iterm
      }
    }
    return $found
  }

  # Nets below a net that drive register clock pins
  proc leaves_below {net} {
    set found {}
    set direct 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend found {*}[leaves_below $next] }
      } elseif {![[$inst getMaster] isBlock]} {
        set direct 1
      }
    }
    if {$direct} { lappend found $net }
    return $found
  }

  # Group entry pins below a net, as {kind iterm}. A branch is the highest
  # repeater whose fanout holds only ungated registers, and a register on a
  # net shared with other groups is a group of its own.
  proc walk {net gates} {
    set groups {}
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend groups [list macro $iterm]
      } elseif {[dict exists $gates [$inst getName]]} {
        lappend groups [list gate $iterm]
      } elseif {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next eq "NULL"} continue
        set below [walk $next $gates]
        set kinds [lsort -unique [lmap group $below {lindex $group 0}]]
        if {[llength $below] && [llength [lsearch -all -inline -not -regexp $kinds {^(register|branch)$}]] == 0} {
          lappend groups [list branch $iterm]
        } else {
          lappend groups {*}$below
        }
      } else {
        lappend groups [list register $iterm]
      }
    }
    return $groups
  }

  # Groups as {kind entry name sinks latency}
  proc collect {root_net gates macro_latency} {
    set groups {}
    foreach group [walk $root_net $gates] {
      lassign $group kind entry
      set inst [$entry getInst]
      set latency 0.0
      switch $kind {
        gate - branch { set sinks [registers_below [output_net $inst]] }
        default { set sinks [list $entry] }
      }
      if {![llength $sinks]} continue

      # A branch keeps the name of its first buffer from the tree builder
      while {$kind eq "branch" && [string match clkpad* [$inst getName]]} {
        set inst [[lindex [loads [output_net $inst]] 0] getInst]
      }
      if {$kind eq "macro" && [dict exists $macro_latency [[$inst getMaster] getName]]} {
        set latency [dict get $macro_latency [[$inst getMaster] getName]]
      }
      lappend groups [list $kind $entry [$inst getName] $sinks $latency]
    }
    return $groups
  }

  # In an ECO the extracted parasitics stay, and new nets go without.
  # Where MCE_BALANCE_GLOBAL_ROUTE is set, every refresh routes the design
  # globally and balances on those parasitics: in the slice, clock nets
  # between the channels of the SRAM row detour round the memories (M1 to
  # M4 are blocked there and M5 runs upright), and a net estimated at 22 um
  # was routed with 123 um of wire.
  proc refresh {} {
    if {[info exists ::env(MCE_BALANCE_SPEF)]} {
      return
    }
    if {[info exists ::env(MCE_BALANCE_GLOBAL_ROUTE)]} {
      if {![info exists ::cts_balance::routing_set]} {
        # The flow clears the routing layers outside the routing stages, so
        # the level names them again; the adjustment is the platform's.
        set_global_routing_layer_adjustment $::env(MCE_ROUTING_LAYERS) 0.25
        set_routing_layers -signal $::env(MCE_ROUTING_LAYERS)
        source $::env(MCE_SCRIPT_DIR)/route_layers.tcl
        set ::cts_balance::routing_set 1
      }
      global_route -allow_congestion
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }

  proc group_mean {group} {
    lassign $group kind entry name sinks latency
    return [expr {[mean [lmap sink $sinks {arrival $sink}]] + $latency}]
  }

  proc report {title groups} {
    puts "\n$title"
    puts [format "%-8s %-48s %6s %8s %8s %8s" kind group sinks "mean ps" "min ps" "max ps"]
    set means {}
    foreach group [lsort -index 2 $groups] {
      lassign $group kind entry name sinks latency
      set times [lmap sink $sinks {expr {[arrival $sink] + $latency}}]
      lappend means [mean $times]
      puts [format "%-8s %-48s %6d %8.1f %8.1f %8.1f" $kind $name [llength $sinks] \
        [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts [format "%d groups, mean arrival %.1f to %.1f ps" [llength $means] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }

  # A chain of count pad cells ahead of one input pin, placed at that pin.
  # insert_buffer appends a unique number to both names.
  proc pad {entry count cell prefix} {
    lassign [$entry getAvgXY] found x y
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -net [get_nets [[$entry getNet] getName]] \
        -load_pins [get_pins [pin_name $entry]] -location $location \
        -buffer_name $prefix -net_name ${prefix}_net
    }
  }

  # Delay chains of the tree builder below a net, through gates too
  proc chains_below {net gates} {
    set found {}
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![is_repeater $inst] && ![dict exists $gates [$inst getName]]} continue
      if {[string match delaybuf_* [$inst getName]] && [is_repeater $inst]} {
        lappend found [$inst getName]
      }
      set next [output_net $inst]
      if {$next ne "NULL"} { lappend found {*}[chains_below $next $gates] }
    }
    return $found
  }

  proc entries_below {net gaps} {
    set found {}
    foreach iterm [loads $net] {
      if {[dict exists $gaps [pin_name $iterm]]} {
        lappend found [pin_name $iterm]
      } elseif {[is_repeater [$iterm getInst]]} {
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL"} { lappend found {*}[entries_below $next $gaps] }
      }
    }
    return $found
  }

  # Pad cells that every group below a repeater needs go ahead of it, once
  proc share {net gaps_name cell} {
    upvar $gaps_name gaps
    foreach iterm [loads $net] {
      set name [pin_name $iterm]
      set next [output_net [$iterm getInst]]
      if {[dict exists $gaps $name]} {
        if {[dict get $gaps $name] >= 1} { pad $iterm [dict get $gaps $name] $cell clkpad }
        dict set gaps $name 0
        continue
      }
      if {![is_repeater [$iterm getInst]] || $next eq "NULL"} continue
      set below [entries_below $next $gaps]
      if {![llength $below]} continue
      set count [tcl::mathfunc::min {*}[lmap entry $below {dict get $gaps $entry}]]
      if {$count >= 1} {
        pad $iterm $count $cell clkpad
        foreach entry $below { dict set gaps $entry [expr {[dict get $gaps $entry] - $count}] }
      }
      share $next gaps $cell
    }
  }
}

set block [ord::get_db_block]
set clock_source [lindex [get_property [get_clocks clk_core] sources] 0]
set root_net [[$block findBTerm [get_full_name $clock_source]] getNet]
set gates {}
foreach cell [get_cells -hierarchical -filter "is_clock_gate"] {
  dict set gates [[sta::sta_to_db_inst $cell] getName] 1
}

# A slice's registers sit behind its clock pin by the slice's own insertion
# delay, which its Liberty view does not carry as a pin latency. The level's
# config gives it as pairs of master and ps (MCE_MACRO_CLOCK_LATENCY), and
# masters not listed there, such as the SRAMs, count as 0.
set macro_latency {}
if {[info exists ::env(MCE_MACRO_CLOCK_LATENCY)]} {
  set macro_latency $::env(MCE_MACRO_CLOCK_LATENCY)
}

# Groups before
set_propagated_clock [all_clocks]
::cts_balance::refresh
::cts_balance::report "clk_core groups as built" \
  [::cts_balance::collect $root_net $gates $macro_latency]

# Delay chains out
# The tree builder hangs the clock gates and the slices on one macro tree and
# balances it against the register tree with chains of delay buffers, which
# left groups some 200 ps apart. The chains come out, and every group is then
# padded up to the latest one. Note that remove_buffers with an empty list
# strips every buffer in the design, the clock tree included.
set chains [::cts_balance::chains_below $root_net $gates]
if {[llength $chains]} {
  puts "Removing [llength $chains] delay buffers of the tree builder"
  remove_buffers {*}$chains
}
::cts_balance::refresh
::cts_balance::report "clk_core groups without delay chains" \
  [::cts_balance::collect $root_net $gates $macro_latency]

# Leaves within a group
# Early leaf nets of a gate or branch are padded to the group's mean first.
# The late ones can't be advanced, and this way they set no new target.
set pad_cell BUFx4_ASAP7_75t_L
set step 26.0
set tolerance 10.0
for {set pass 1} {$pass <= 2} {incr pass} {
  set added 0
  foreach group [::cts_balance::collect $root_net $gates $macro_latency] {
    lassign $group kind entry name sinks
    if {$kind ni {gate branch}} continue
    set level [::cts_balance::mean [lmap sink $sinks {::cts_balance::arrival $sink}]]
    foreach net [::cts_balance::leaves_below [::cts_balance::output_net [$entry getInst]]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![::cts_balance::is_repeater [$driver getInst]]} continue
      set leaf {}
      foreach iterm [::cts_balance::loads $net] {
        if {[::cts_balance::is_register [$iterm getInst] $gates]} { lappend leaf $iterm }
      }
      if {![llength $leaf]} continue
      set gap [expr {$level - [::cts_balance::mean [lmap sink $leaf {::cts_balance::arrival $sink}]]}]
      set count [expr {int(round($gap / $step))}]
      if {$gap <= 2 * $tolerance || $count < 1} continue
      ::cts_balance::pad [::cts_balance::input_pin [$driver getInst]] $count $pad_cell clkleaf
      incr added $count
    }
  }
  puts "Leaf pass $pass: $added pad cells"
  if {!$added} break
  ::cts_balance::refresh
}

# Common target
set groups [::cts_balance::collect $root_net $gates $macro_latency]
set target [tcl::mathfunc::max {*}[lmap group $groups {::cts_balance::group_mean $group}]]
puts [format "Target mean arrival %.1f ps" $target]

# Shared padding
# Where several groups hang below one buffer, the delay that they all need
# goes ahead of that buffer, so paths between them keep a common clock path
# and its pessimism credit. This pass fills a share of each gap
# (MCE_CLOCK_SHARE, three quarters unless the level sets it), and the group
# passes below pad the rest.
set share 0.75
if {[info exists ::env(MCE_CLOCK_SHARE)]} { set share $::env(MCE_CLOCK_SHARE) }
set gaps {}
foreach group $groups {
  set gap [expr {$target - [::cts_balance::group_mean $group]}]
  dict set gaps [::cts_balance::pin_name [lindex $group 1]] [expr {int(round($share * $gap / $step))}]
}
::cts_balance::share $root_net gaps $pad_cell
::cts_balance::refresh

# Groups padded to the target
# These passes use the delay measured per pad cell (about 25 ps at SS), so a
# group ends within half a cell of the target.
for {set pass 1} {$pass <= 4} {incr pass} {
  set added 0
  set padded {}
  foreach group [::cts_balance::collect $root_net $gates $macro_latency] {
    set before [::cts_balance::group_mean $group]
    set count [expr {int(round(($target - $before) / $step))}]
    if {$target - $before <= $tolerance || $count < 1} continue
    ::cts_balance::pad [lindex $group 1] $count $pad_cell clkpad
    lappend padded [list $group $before]
    incr added $count
  }
  puts "Group pass $pass: $added pad cells"
  if {!$added} break
  ::cts_balance::refresh

  set shift 0.0
  foreach entry $padded {
    lassign $entry group before
    set shift [expr {$shift + [::cts_balance::group_mean $group] - $before}]
  }
  set step [expr {max(5.0, $shift / $added)}]
  puts [format "Pad cell delay %.1f ps" $step]
}

# Legalize
detailed_placement
::cts_balance::refresh
::cts_balance::report "clk_core groups after balancing" \
  [::cts_balance::collect $root_net $gates $macro_latency]
