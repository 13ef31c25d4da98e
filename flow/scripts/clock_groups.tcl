# Clock arrival by group, one corner and one mode a session (flow/clock_report.py)
#
# Writes CLOCK_REPORT_OUT as tab-separated lines: one per sink
# (sink, kind, group, pin, late, early, depth) and one summary line per
# clock. The arrival used for groups is midway between the early and the
# late latency, as in sign-off's clock arrival figure.

proc fail {message} {
  puts stderr "clock_groups: $message"
  exit 1
}

foreach name {CLOCK_REPORT_DB CLOCK_REPORT_LIBS CLOCK_REPORT_SDC CLOCK_REPORT_OUT CLOCK_REPORT_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# Libraries and database
suppress_msg 1212
foreach library $::env(CLOCK_REPORT_LIBS) {
  if {![file readable $library]} { fail "Liberty $library is missing" }
  read_liberty $library
}
if {![file readable $::env(CLOCK_REPORT_DB)]} { fail "database $::env(CLOCK_REPORT_DB) is missing" }
read_db $::env(CLOCK_REPORT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(CLOCK_REPORT_DB)" }

# Constraints, with the tree built
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_REPORT_SDC) {
  if {![file readable $sdc]} { fail "constraints $sdc are missing" }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose test enable is held at 1
# by case analysis, as in shift mode, and leaves its registers without a
# clock. The gates' test enables are set to 0 instead, which leaves every
# clock path as it is.
set opened_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [get_pins -quiet "[$inst getName]/SE"]
  if {![llength $test_enable]} continue
  if {[sta::pin_sim_logic_value $test_enable] ne "1"} continue
  set_case_analysis 0 $test_enable
  incr opened_gates
}

# Parasitics
set source $::env(CLOCK_REPORT_PARASITICS)
switch -glob $source {
  spef:* {
    set spef [string range $source 5 end]
    if {![file readable $spef]} { fail "SPEF $spef is missing" }
    read_spef $spef
    # Every clock net must come with its wires.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} { incr unannotated }
    }
    if {$unannotated} { fail "$unannotated clock net drivers have no parasitics in $spef" }
  }
  placement {
    source $::env(CLOCK_REPORT_RC)
    estimate_parasitics -placement
  }
  guides {
    # The routes that the global-route stage stored with the database
    source $::env(CLOCK_REPORT_RC)
    set bare 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 1 && ![llength [$net getGuides]]} { incr bare }
    }
    if {$bare} { fail "$bare clock nets have no global routes in the database" }
    estimate_parasitics -global_routing
  }
  global_route {
    source $::env(CLOCK_REPORT_RC)
    # The platform's layer adjustments, then the level's own layers
    if {$::env(FASTROUTE_TCL) eq ""} { fail "the platform names no global-route settings" }
    source $::env(FASTROUTE_TCL)
    set_routing_layers -signal $::env(CLOCK_REPORT_SIGNAL_LAYERS) -clock $::env(CLOCK_REPORT_CLOCK_LAYERS)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default { fail "unknown parasitics source '$source'" }
}

namespace eval ::clock_groups {
  proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
  }
  proc is_gate {master} {
    return [string match ICG* [$master getName]]
  }
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
  }

  # Sinks below a net as {iterm kind group depth}. A register's group is the
  # nearest clock gate above it, else its leaf driver.
  proc walk {net gate depth} {
    set found {}
    set driver [$net getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? "(port)" : [[$driver getInst] getName]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend found [list $iterm macro [$inst getName] $depth]
      } elseif {[is_gate $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend found [list $iterm gate_pin [$inst getName] $depth]
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend found {*}[walk $next [$inst getName] [expr {$depth + 1}]] }
      } elseif {[is_repeater $master]} {
        incr ::clock_groups::repeaters
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend found {*}[walk $next $gate [expr {$depth + 1}]] }
      } elseif {$gate ne ""} {
        lappend found [list $iterm gated $gate $depth]
      } else {
        lappend found [list $iterm leaf $leaf $depth]
      }
    }
    return $found
  }
}

# Port registers: every register on a path from a data input or to an output
set clock_ports {}
foreach clock [all_clocks] {
  foreach source_pin [get_property $clock sources] { lappend clock_ports [get_full_name $source_pin] }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set port_cells {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} { dict set port_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} { dict set port_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1 }
}

set out [open $::env(CLOCK_REPORT_OUT) w]
puts $out "# database\t$::env(CLOCK_REPORT_DB)"
puts $out "# parasitics\t$source"
if {[info exists unannotated]} { puts $out "# unannotated_clock_nets\t$unannotated" }
puts $out "# gates_held_open\t$opened_gates"
puts $out "# slack\t[format %.1f [sta::worst_slack -max]]\t[format %.1f [sta::worst_slack -min]]\t[format %.1f [sta::total_negative_slack -max]]\t[format %.1f [sta::total_negative_slack -min]]"
foreach clock_name $::env(CLOCK_REPORT_CLOCKS) {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} { fail "clock $clock_name is not defined by the constraints" }
  set root_port [lindex [get_property $clock sources] 0]
  set bterm [$block findBTerm [get_full_name $root_port]]
  if {$bterm eq "NULL"} { fail "clock $clock_name has no port in the block" }
  set ::clock_groups::repeaters 0
  set sinks [::clock_groups::walk [$bterm getNet] "" 0]
  if {![llength $sinks]} { fail "clock $clock_name drives no sink" }
  if {!$::clock_groups::repeaters} { fail "clock $clock_name has no tree: no buffer below its port" }
  set missing 0
  set ports 0
  foreach sink $sinks {
    lassign $sink iterm kind group depth
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
      incr missing
      continue
    }
    if {$kind in {leaf gated} && [dict exists $port_cells [$inst getName]]} {
      set kind "port_$kind"
      incr ports
    }
    puts $out [join [list sink $clock_name $kind $group $name [format %.2f $late] [format %.2f $early] $depth] \t]
  }
  if {$missing} { fail "$missing sinks of $clock_name have no arrival" }
  puts $out [join [list clock $clock_name [llength $sinks] $ports [get_property $clock period]] \t]
}
close $out
puts "clock_groups: wrote $::env(CLOCK_REPORT_OUT)"
