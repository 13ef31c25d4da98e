# Flat timing of the engine across the partition boundary, one corner and one mode a session

set failures {}
set incomplete {}
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "(no corner)"}]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "(no mode)"}]

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Times in ps, the unit of the ASAP7 Liberty
proc ps {value} {
  format %.1f $value
}

if {[catch {
  foreach name {FLAT_CORNER SIGNOFF_MODE FLAT_REPORT FLAT_LIBS FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SDC} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  set report $::env(FLAT_REPORT)
  file mkdir [file dirname $report]
  set out [open $report w]
  puts $out "Flat timing of mce_top and its slices, $corner corner, $mode mode"

  # Libraries
  set libraries $::env(FLAT_LIBS)
  if {![llength $libraries]} { error "no Liberty files given" }
  suppress_msg 1212
  foreach library $libraries { read_liberty $library }
  puts $out "Liberty: [llength $libraries] files"

  # Netlists
  # The slice netlist gives the one definition of mce_slice that the top's
  # four instances link to. Nothing may be left as a black box.
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design -no_black_boxes mce_top
  set slices [get_cells -filter "ref_name == mce_slice" *]
  if {[llength $slices] != 4} { error "[llength $slices] instances of mce_slice at the top, not 4" }
  set cells [llength [get_cells -hierarchical *]]
  puts $out "netlists: $::env(FLAT_TOP_NETLIST), $::env(FLAT_SLICE_NETLIST) ($cells instances)"

  # Parasitics
  # Without parasitics the figures are wire-load free and only good for
  # development, so such a run is never a pass.
  if {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"} {
    set warning "NO PARASITICS READ: development run, wires have no delay"
    lappend incomplete $warning
    puts "\n*** $warning ***\n"
    puts $out "\n*** $warning ***\n"
  } else {
    read_spef $::env(FLAT_TOP_SPEF)
    puts $out "top parasitics: $::env(FLAT_TOP_SPEF)"
    foreach slice $slices {
      set name [get_full_name $slice]
      read_spef -path $name $::env(FLAT_SLICE_SPEF)
      puts $out "$name parasitics: $::env(FLAT_SLICE_SPEF)"
    }

    # Annotation
    # A driver whose net has no load needs no parasitics, such as the unused
    # bits of an accumulator macro's read port.
    report_parasitic_annotation -report_unannotated > $report.annotation
    set channel [open $report.annotation]
    set annotation [split [read $channel] \n]
    close $channel
    set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} [join $annotation \n]]
    if {[llength $counts] != 4} { error "report_parasitic_annotation gave no driver counts" }
    set missing {}
    foreach line $annotation {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
        if {![llength $net]} { error "input port $name has no net of its name" }
      } else {
        error "annotation report names $name, which is no pin or port"
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
      if {[llength $loads] || [llength $outputs]} { lappend missing $name }
    }
    puts $out "unannotated drivers: [lindex $counts 1], partially annotated: [lindex $counts 3], with a load: [llength $missing]"
    if {[llength $missing]} {
      puts $out "loaded drivers without parasitics:\n  [join [lrange $missing 0 49] "\n  "]"
      fail "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
    }
  }

  # Clock-path slew limits
  # The SDC may limit the slew on clock paths. Record each such limit as the
  # SDC gives it, so that every clock pin can be held to it below.
  set clock_limits {}
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
      lappend ::clock_limits [lindex $values 0]
    }
    sdc_set_max_transition {*}$args
  }

  # Constraints
  # The clock trees are built, so the SDC propagates the clocks and sets the
  # port budgets against their mean arrival. In sta that mean also takes in
  # the slices' registers and the SRAM clock pins, so port paths can read a
  # few ps apart from sign-off's run of the top alone.
  set ::clock_tree_built 1
  if {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"} {
    set ::clock_tree_built 0
    set warning "IDEAL CLOCKS: development run on a database without clock trees"
    lappend incomplete $warning
    puts "\n*** $warning ***\n"
    puts $out "\n*** $warning ***\n"
  }
  set sdc $::env(FLAT_SDC)
  source $sdc
  puts $out "constraints: $sdc"

  # Untimed paths
  # In shift mode OpenSTA disables the rising arc of an ICG whose SE is held
  # at 1, which leaves the registers behind it untimed. Such endpoints show up
  # here, so a run that leaves them out fails rather than passing on less.
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $report.setup
  set channel [open $report.setup]
  set setup [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $setup]} {
    puts $out "\ncheck_setup:\n[join [lrange $setup 0 49] \n]"
    if {[llength $setup] > 50} { puts $out "... [expr {[llength $setup] - 50}] more lines" }
    fail "check_setup: [string trim [lindex $setup 0]] (unclocked registers, unconstrained endpoints, loops or generated clocks)"
  } else {
    puts $out "\ncheck_setup: clean"
  }

  # Slack
  # Paths through a slice's ports are listed apart, since only a flat run
  # sees both ends with their own clock latencies.
  set boundary [get_pins -of_objects $slices]
  puts $out "\nkind   worst (ps)   TNS (ps)   worst through a slice port (ps)"
  set summary {}
  foreach {kind side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {abs($worst) > 1e20} {
      fail "no $kind path is timed"
      continue
    }
    set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $crossing]} {
      fail "no $kind path through a slice port is timed"
      continue
    }
    set edge [ps [sta::time_sta_ui [[lindex $crossing 0] slack]]]
    puts $out [format "%-6s %11s %10s %12s" $kind [ps $worst] [ps $total] $edge]
    lappend summary "$kind [ps $worst] ps, TNS [ps $total] ps, boundary $edge ps"
    if {$worst < 0} {
      fail "$kind slack [ps $worst] ps, TNS [ps $total] ps"
    }
  }

  # Worst paths
  foreach {kind side} {setup max hold min} {
    puts $out "\nFive worst $kind paths"
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
    close $out
    sta::redirect_file_append_begin $report
    sta::report_path_ends [lrange $ends 0 4]
    sta::redirect_file_end
    set out [open $report a]
  }
  # The worst path through a slice port, which the five above may not hold.
  # The search frees its paths at the next search, so it is searched again.
  foreach {kind side} {setup max hold min} {
    puts $out "\nWorst $kind path through a slice port"
    set ends [find_timing_paths -path_delay $side -through $boundary -sort_by_slack \
                -group_path_count 1 -endpoint_path_count 1]
    close $out
    sta::redirect_file_append_begin $report
    sta::report_path_ends [lrange $ends 0 0]
    sta::redirect_file_end
    set out [open $report a]
  }

  # Clock pin slew
  if {![llength $clock_limits]} {
    puts $out "\nclock-path slew: the SDC sets no clock-path limit, nothing measured"
  } else {
    set limit [tcl::mathfunc::min {*}$clock_limits]
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    foreach pin [get_pins -hierarchical *] {
      if {[$pin is_hierarchical] || ![sta::is_clock $pin]} continue
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} { incr over }
    }
    puts $out "\nclock-path slew: $count clock pins, worst [ps $worst] ps at $worst_pin, limit [ps $limit] ps, $over over"
    lappend summary "clock slew [ps $worst] ps of [ps $limit]"
    if {!$count} {
      fail "no clock pin found to hold to the clock-path slew limit"
    } elseif {$over} {
      fail "$over clock pins over the clock-path slew limit of [ps $limit] ps, worst [ps $worst] ps at $worst_pin"
    }
  }
} message]} {
  fail "could not complete: $message"
}

# Verdict
set verdict [expr {[llength $failures] ? "FAIL" : ([llength $incomplete] ? "INCOMPLETE" : "PASS")}]
set line "flat_sta $mode $corner: $verdict"
if {[info exists summary] && [llength $summary]} { append line " ([join $summary {, }])" }
foreach warning $incomplete { puts "*** $warning ***" }
puts $line
if {[info exists report]} {
  catch {close $out}
  set out [open $report a]
  foreach failure $failures { puts $out "FAIL $failure" }
  foreach warning $incomplete { puts $out "*** $warning ***" }
  puts $out $line
  close $out
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
