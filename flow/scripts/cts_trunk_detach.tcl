# Edge groups leave the clock net before the tree is built
#
# The port registers of each die edge get a tree of their own from the
# clock trunk (cts_trunk.tcl), so their clock pins come off the tree
# builder's nets here. A port register is a register of the trunk's clock
# at the end of a timing path from a data input or to a data output, and
# its edge is that of the port's pin. A clock gate goes with an edge when
# every register behind it is a port register of that edge.

source $::env(MCE_SCRIPT_DIR)/cts_detach_srams.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set trunk_clock [get_clocks $::env(MCE_TRUNK_CLOCK)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

proc ::trunk_detach_skipped {name} {
  foreach pattern $::env(MCE_TRUNK_SKIP_PORTS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Nearest die edge of a port's pin
proc ::trunk_port_edge {bterm die} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge ""
  foreach {name distance} $distances {
    if {$edge eq "" || $distance < $best} {
      set edge $name
      set best $distance
    }
  }
  return $edge
}

set data_in {}
set data_out {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [::trunk_detach_skipped $name]} continue
  if {[get_property $port direction] eq "input"} {
    lappend data_in $port
  } else {
    lappend data_out $port
  }
}

# Port registers and their edges
set port_edge {}
foreach path [find_timing_paths -from $data_in -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set port [$block findBTerm [get_full_name [get_property $path startpoint]]]
  if {$port eq "NULL" || [dict exists $port_edge [$inst getName]]} continue
  dict set port_edge [$inst getName] [::trunk_port_edge $port $die]
}
foreach path [find_timing_paths -to $data_out -path_delay max -group_path_count 100000 \
    -endpoint_path_count 16 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set port [$block findBTerm [get_full_name [get_property $path endpoint]]]
  if {$port eq "NULL" || [dict exists $port_edge [$inst getName]]} continue
  dict set port_edge [$inst getName] [::trunk_port_edge $port $die]
}

# Clock pins of the trunk's clock only, on the clock root or behind one gate
set root_net [[$block findBTerm [get_full_name [lindex [get_property $trunk_clock sources] 0]]] getNet]
set gates {}
foreach cell [get_cells -hierarchical -filter "is_clock_gate"] {
  dict set gates [[sta::sta_to_db_inst $cell] getName] 1
}
set on_root {}
set on_gate {}
dict for {name edge} $port_edge {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock] || [dict exists $gates $name]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$net eq $root_net} {
    dict lappend on_root $edge $clock_pin
  } elseif {$driver ne "NULL" && [dict exists $gates [[$driver getInst] getName]]} {
    dict lappend on_gate [[$driver getInst] getName] [list $edge $clock_pin]
  }
}

# ::mce_edge_sinks: {edge {{instance pin} ...}}, the gates among them by
# their clock input; ::mce_edge_gates: gates whose outputs need a tree.
set ::mce_edge_sinks {}
set ::mce_edge_gates {}
set reach [expr {3 * $::env(MCE_CLOCK_SPAN) * [$block getDbUnitsPerMicron]}]
dict for {edge pins} $on_root {
  # A port register far from the rest of its edge group (the core reset's
  # synchronizer, whose output paths end at the south edge) stays on the
  # tree builder's tree.
  set xs [lsort -integer [lmap pin $pins {lindex [$pin getAvgXY] 1}]]
  set ys [lsort -integer [lmap pin $pins {lindex [$pin getAvgXY] 2}]]
  set median_x [lindex $xs [expr {[llength $xs] / 2}]]
  set median_y [lindex $ys [expr {[llength $ys] / 2}]]
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    if {abs($x - $median_x) + abs($y - $median_y) > $reach} {
      puts "Edge group $edge: [[$pin getInst] getName] left on the tree"
      continue
    }
    dict lappend ::mce_edge_sinks $edge [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
    $pin disconnect
  }
}
dict for {gate entries} $on_gate {
  set gate_inst [$block findInst $gate]
  set output [$gate_inst getFirstOutput]
  set registers [llength [lsearch -all [lmap iterm [[$output getNet] getITerms] {$iterm isInputSignal}] 1]]
  set edges [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  if {[llength $edges] != 1 || [llength $entries] != $registers} continue
  set clock_input "NULL"
  foreach iterm [$gate_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $root_net} { set clock_input $iterm }
  }
  if {$clock_input eq "NULL"} continue
  dict lappend ::mce_edge_sinks [lindex $edges 0] [list $gate [[$clock_input getMTerm] getName]]
  lappend ::mce_edge_gates [list $gate [[$output getNet] getName] \
    [lmap entry $entries {list [[[lindex $entry 1] getInst] getName] [[[lindex $entry 1] getMTerm] getName]}]]
  $clock_input disconnect
  foreach entry $entries { [lindex $entry 1] disconnect }
}
dict for {edge sinks} $::mce_edge_sinks {
  puts "Edge group $edge: [llength $sinks] clock pins detached"
}
foreach entry $::mce_edge_gates {
  puts "Edge gate [lindex $entry 0]: [llength [lindex $entry 2]] registers"
}
if {![dict size $::mce_edge_sinks]} {
  utl::error FLW 761 "No port register of $::env(MCE_TRUNK_CLOCK) found for the clock trunk."
}
