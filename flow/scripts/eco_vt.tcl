# Threshold-swap ECO on a routed database
#
# The kit's three thresholds of a cell (RVT, LVT, SLVT) share one layout
# apart from the implant, so a swap keeps every wire: this stage changes no
# routing, and the flow's finishing steps write the new GDS.
#  - Setup: each cell of the data path of an endpoint that misses setup, at
#    the slow corner's extracted parasitics, takes the SLVT flavour, while the
#    SLVT share of the level's cells stays under ECO_VT_SLVT_CAP (percent).
#    A swap that leaves its cell's output under zero hold slack, or worse
#    than it was, is taken back.
#  - Hold: along the data path of an endpoint that misses hold, one cell a
#    round takes the next slower flavour (SLVT to LVT to RVT), the nearest
#    to the endpoint first, while the endpoint keeps ECO_VT_SETUP_MARGIN ps
#    of setup slack; a swap that breaks that is taken back.
# Registers, clock gates and the clock network are left as they are.
#
# Inputs: ECO_DB (a routed, filled database), ECO_SPEF (its extracted
# parasitics, read for every corner), ECO_VT_ROUNDS (setup rounds),
# ECO_VT_HOLD_ROUNDS, ECO_VT_SLVT_CAP, ECO_VT_SETUP_MARGIN (ps).
# Output: 5_route.odb of the running flow variant, for do-finish.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
# The timer drops a net's extracted parasitics when a cell on it is
# replaced, and times it on a wire-load estimate then (a trial on the seventh
# pass's ECO database read -871 ps after 14 swaps, and crashed in a path
# query); the wires stay as they are, so the parasitics are read again after
# every round of swaps.
proc vt_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
vt_read_parasitics
# The parasitics go in before the constraints, as in eco_routed.tcl, so that
# the port budgets' reference register is sign-off's.
read_sdc $::env(MCE_SDC_FILE)
set_propagated_clock [all_clocks]
puts "VT ECO start:"
report_worst_slack -max
report_worst_slack -min
report_tns

set db [ord::get_db]
set block [ord::get_db_block]
proc vt_split {master} {
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}
proc vt_skipped {base} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} $base]
}
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Standard cells without taps, fill and decap, as the targets count them
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set split [vt_split [$master getName]]
  if {![llength $split]} continue
  incr counted
  if {[lindex $split 1] eq "SL"} { incr slvt }
}
if {!$counted} {
  utl::error FLW 765 "VT ECO: no standard cell of a known threshold found."
}
puts [format "VT ECO: %d cells, %d SLVT (%.1f%%)" $counted $slvt [expr {100.0 * $slvt / $counted}]]
# Swaps go through the timer's replace_cell: after some hundreds of odb
# swapMaster calls, a timing path query crashed in the timer's graph (a
# trial on the seventh pass's ECO database).
proc vt_swap {inst vt} {
  lassign [vt_split [get_property $inst ref_name]] base old
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$vt]
  if {![llength $cells]} { return "" }
  replace_cell $inst [lindex $cells 0]
  return $old
}
proc vt_output_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} { return $pin }
  }
  return ""
}
proc vt_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || $slack eq ""} { return 1e9 }
  return $slack
}
# Data-path cells of a path (timer instances), endpoint first
proc vt_path_cells {path} {
  set cells {}
  set seen {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set split [vt_split [get_property $inst ref_name]]
    if {![llength $split] || [vt_skipped [lindex $split 0]]} continue
    lappend cells $inst
  }
  return $cells
}

# Setup
set cap [expr {$::env(ECO_VT_SLVT_CAP) / 100.0 * $counted}]
for {set round 1} {$round <= $::env(ECO_VT_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 0]
  if {![llength $paths]} break
  set wanted {}
  foreach path $paths {
    foreach inst [vt_path_cells $path] {
      if {[lindex [vt_split [get_property $inst ref_name]] 1] ne "SL"} {
        dict set wanted [get_full_name $inst] $inst
      }
    }
  }
  set swapped {}
  foreach {name inst} $wanted {
    if {$slvt >= $cap} break
    set pin [vt_output_pin $inst]
    if {$pin eq ""} continue
    set hold [vt_slack $pin min]
    set old [vt_swap $inst SL]
    if {$old eq ""} continue
    lappend swapped [list $inst $old $pin $hold]
    puts "VT ECO swap: [get_full_name $inst] [get_property $inst ref_name] (was $old)"
    incr slvt
  }
  vt_read_parasitics
  set undone 0
  foreach item $swapped {
    lassign $item inst old pin hold
    set now [vt_slack $pin min]
    if {$now < 0 && $now < $hold} {
      vt_swap $inst $old
      incr slvt -1
      incr undone
    }
  }
  if {$undone} { vt_read_parasitics }
  puts [format "VT ECO setup round %d: %d endpoints under 0, %d cells to SLVT, %d taken back for hold; SLVT %.1f%%" \
    $round [llength $paths] [llength $swapped] $undone [expr {100.0 * $slvt / $counted}]]
  report_worst_slack -max
  report_worst_slack -min
  if {[llength $swapped] == $undone} break
}

# Hold, in rounds: one cell a failing endpoint, the nearest to it that can
# be slower, then the parasitics again, and a swap whose endpoint is left
# with less than the setup margin is taken back.
set margin $::env(ECO_VT_SETUP_MARGIN)
set slower {SL L L R}
for {set round 1} {$round <= $::env(ECO_VT_HOLD_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 0]
  set done {}
  set swapped {}
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    foreach inst [vt_path_cells $path] {
      set name [get_full_name $inst]
      if {[dict exists $done $name]} continue
      set vt [lindex [vt_split [get_property $inst ref_name]] 1]
      if {![dict exists $slower $vt]} continue
      set old [vt_swap $inst [dict get $slower $vt]]
      if {$old eq ""} continue
      dict set done $name 1
      lappend swapped [list $end $inst $old]
      if {$old eq "SL"} { incr slvt -1 }
      break
    }
  }
  if {![llength $swapped]} break
  vt_read_parasitics
  set undone 0
  foreach item $swapped {
    lassign $item end inst old
    if {[vt_slack $end max] < $margin} {
      vt_swap $inst $old
      if {$old eq "SL"} { incr slvt }
      incr undone
    }
  }
  if {$undone} { vt_read_parasitics }
  puts "VT ECO hold round $round: [llength $paths] endpoints under 0, [llength $swapped] cells slower, $undone taken back for setup"
  report_worst_slack -max
  report_worst_slack -min
  if {[llength $swapped] == $undone} break
}
puts [format "VT ECO end: SLVT %.1f%% of %d cells" [expr {100.0 * $slvt / $counted}] $counted]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
