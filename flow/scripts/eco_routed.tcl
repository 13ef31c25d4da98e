# Timing ECO on a routed database
#
# The repair runs on the extracted parasitics of the routed database. Two
# ways to route the result (ECO_REROUTE):
#  - changed (the default): only the nets whose pins changed are routed
#    again: every net of a cell that was added, resized or moved, and every
#    net whose pins are not the ones it had. Global routing runs
#    incrementally for those nets, and detailed routing then routes them and
#    mends what it finds in their reach. On the fourth-pass top the
#    incremental global route of 12,443 such nets had not finished after 30
#    minutes, so this way has no routed result at the top.
#  - all: as the slice's ECO (eco.tcl), every signal wire goes and the
#    script writes the repaired placement as the variant's 4_cts.odb, from
#    which the flow's routing steps route the whole level again without
#    their own repair.
#
# Inputs: ECO_DB (a routed database, fillers in), ECO_GUIDES (the global
# routes that it was detail-routed from; changed only), ECO_SPEF (its
# extracted parasitics, read for every corner), ECO_ITERATIONS (setup
# repair's limit), ECO_HOLD_MARGIN (ps), ECO_HOLD_BUFFER_PERCENT (hold
# repair's cap), ECO_HOLD_CELLS (delay cells that hold repair may use
# although the flow's list bars them), ECO_HOLD_VT (their threshold),
# ECO_HOLD_PIN_ROUNDS (rounds of delay cells on the input pins that hold
# repair leaves), ECO_HOLD_SWAP_VT (threshold for the RVT delay cells and
# buffers ahead of hold misses), ECO_EARLY_CLOCKS
# (registers to clock earlier, with the ps), ECO_LATE_CLOCKS (a file of
# registers to clock later, clock_late.tcl), ECO_CLOCK_REPEATERS (registers
# and the buffer to put halfway along their clock wire, clock_repeat.tcl),
# ECO_PORT_SKEW (the largest
# distance in ps of a port register's clock from their mean,
# clock_port_skew.tcl), ECO_CONGESTION_ITERATIONS (global routing's rounds;
# changed only), ECO_ROUTE_END_ITERATION (detailed routing's last; changed
# only), ECO_DRC_REPORT (the router's markers on ECO_DB, whose signal nets
# are routed again; changed only), ECO_REROUTE_NETS (a file of more nets
# to route again, flow/edge_pins.py; changed only), ECO_SLEW_REPAIR (0:
# no slew repair), ECO_SLEW_SIZE (rounds of sizing up the drivers of pins
# still over their slew limit, slew_size.tcl), ECO_SETUP_ARGS (more
# arguments for setup repair).
# Output: with changed, 5_2_route.odb and 5_1_grt.sdc of the running flow
# variant, for the flow's fill and finishing steps; with all, 4_cts.odb and
# 4_cts.sdc, for its routing steps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
proc eco_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
# The parasitics go in before the constraints: the port budgets' reference
# register is the one nearest the mean clock arrival when the SDC is read,
# and read without them it was another than sign-off's, which moved the
# seventh pass's input hold by 25 ps.
eco_read_parasitics
read_sdc $::env(MCE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
puts "ECO start:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators -format end -digits 1 > $::env(REPORTS_DIR)/eco_slew_before.rpt

set block [ord::get_db_block]
remove_fillers

# Cells and nets as routed
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [eco_cell_state $inst]
}
array set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins_before([$net getName]) [eco_net_pins $net]
}

set reroute_all [expr {[env_var_or_empty ECO_REROUTE] eq "all"}]
if {!$reroute_all} {
  # The global routes come from the flow's guides: without them the
  # incremental global route of the fourth-pass top, after 902 new buffers,
  # ran single-threaded for over 25 minutes before it was stopped.
  read_guides $::env(ECO_GUIDES)
  # Started before any edit, so that the global router sees every net that
  # the edits make: with the late clocks' cells inserted ahead of it, two of
  # their nets got no route on slice_route_5.
  global_route -start_incremental
}

# Useful skew (ECO_EARLY_CLOCKS: pairs of instance and ps), clock_early.tcl.
# Hold repair below then mends the paths into each moved register and its
# short paths out.
proc eco_pin_arrival {inst iterm} {
  return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
set ::mce_early_clocks [env_var_or_empty ECO_EARLY_CLOCKS]
set ::mce_early_clocks_name ECO_EARLY_CLOCKS
source $::env(MCE_SCRIPT_DIR)/clock_early.tcl

# Useful skew the other way (ECO_LATE_CLOCKS: a file of registers and the
# delay cells to clock them through), clock_late.tcl.
if {[env_var_or_empty ECO_LATE_CLOCKS] ne ""} {
  set ::mce_late_clocks_file $::env(ECO_LATE_CLOCKS)
  source $::env(MCE_SCRIPT_DIR)/clock_late.tcl
}

# Clock repeaters (ECO_CLOCK_REPEATERS: pairs of register and buffer cell)
# halfway along a leaf wire that breaks the clock-pin slew limit,
# clock_repeat.tcl.
set ::mce_clock_repeaters [env_var_or_empty ECO_CLOCK_REPEATERS]
if {[llength $::mce_clock_repeaters]} {
  source $::env(MCE_SCRIPT_DIR)/clock_repeat.tcl
}

if {[env_var_or_empty ECO_PORT_SKEW] ne ""} {
  set ::mce_port_skew $::env(ECO_PORT_SKEW)
  source $::env(MCE_SCRIPT_DIR)/clock_port_skew.tcl
}

set_dont_use $::env(DONT_USE_CELLS)
source $::env(MCE_SCRIPT_DIR)/clock_dont_touch.tcl
# ECO_REPAIR=0 leaves the cells as they are, for the nets of the router's
# markers (ECO_DRC_REPORT) alone: with the repair, the seventh pass's
# detailed routing stopped on DRT-1231 in its third iteration.
if {[env_var_or_empty ECO_REPAIR] ne "0"} {
  # ECO_SLEW_REPAIR=0 leaves slew repair out. The timer sees a net that the
  # repair creates without any wire (EST-0027, wire load models), so slew
  # repair sizes its buffers for pin loads alone: on the eighth-pass top it
  # put BUFx2 cells on the pass-through hop's long nets that drive 50 fF
  # routed, and sign-off's setup went from -66.4 to -187.3 ps (run record
  # top_eco_9). Reading the placement estimate before the extracted
  # parasitics, so that such nets are timed on it, stopped the repair on
  # EST-0104 (inconsistent parasitics state) with the incremental global
  # route started.
  if {[env_var_or_empty ECO_SLEW_REPAIR] ne "0"} {
    repair_design -verbose
  }
  # ECO_SLEW_SIZE (rounds): the drivers of pins still over their slew limit
  # are sized up, slew_size.tcl.
  if {[env_var_or_empty ECO_SLEW_SIZE] ne ""} {
    set ::mce_slew_size_rounds $::env(ECO_SLEW_SIZE)
    set ::mce_slew_size_limit [env_var_or_empty ECO_SLEW_SIZE_LIMIT]
    source $::env(MCE_SCRIPT_DIR)/slew_size.tcl
  }
  # ECO_SETUP_ARGS: more arguments for setup repair. Without slew repair
  # ahead of it, setup repair on the eighth-pass top stopped on RSZ-0074 (no
  # buffer tree from the read guides for one net) in a buffering move; with
  # slew repair the same net gave only the warning RSZ-0075, and no buffer
  # was added by setup repair (run record top_eco_9).
  repair_timing -setup -repair_tns 100 -max_iterations $::env(ECO_ITERATIONS) -verbose \
    {*}[env_var_or_empty ECO_SETUP_ARGS]
  # Hold repair with the flow's cells alone put 10,045 buffers of BUFx2 size
  # on the fourth-pass top and stopped at its cap with -78.9 ps left; the
  # kit's delay cells (HB1xp67 to HB4xp67), which the flow's list bars with
  # every *xp* cell, each give several such buffers' delay.
  # ECO_HOLD_VT (L, R or SL; all three if unset) picks their threshold: routed
  # and loaded on the fifth-pass top an RVT HB4xp67 read about three times its
  # fast-corner delay at SS (run record top_eco), and the kit's LVT Liberty
  # gives less than twice at a light load (50 against 29 ps).
  # ECO_HOLD_SWAP_VT (L): the RVT delay cells and buffers in the chain ahead
  # of each register that misses hold take that threshold first. On the
  # seventh-pass top the pass-through's first stage missed hold at FF by up
  # to 48.8 ps behind two RVT HB4xp67 each (36 ps at FF, about 110 ps at SS)
  # and had 20 to 33 ps of setup slack at SS, so hold repair found no room;
  # the LVT cell gives 29 ps at FF for 50 at SS, which frees setup slack for
  # LVT delay cells below.
  if {[env_var_or_empty ECO_HOLD_SWAP_VT] ne ""} {
    set swap_vt $::env(ECO_HOLD_SWAP_VT)
    set swapped {}
    set ends 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      incr ends
      set net [[sta::sta_to_db_pin $pin] getNet]
      # Back through the buffer chain to the first other cell
      for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(HB[1-4]xp67|BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} \
                [[$inst getMaster] getName] -> base vt]} break
        if {$vt eq "R" && ![dict exists $swapped [$inst getName]]} {
          set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$swap_vt]
          if {![llength $cells]} {
            utl::error FLW 764 "ECO: no cell ${base}_ASAP7_75t_$swap_vt for the threshold swap."
          }
          # Through the timer (replace_cell), not odb's swapMaster: after
          # some hundreds of swapMaster calls a timing path query crashed in
          # the timer's graph (eco_vt.tcl).
          replace_cell [sta::find_instance [$inst getName]] [lindex $cells 0]
          dict set swapped [$inst getName] $base
        }
        set input "NULL"
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }
    # The timer drops the extracted parasitics of a net whose cell is
    # replaced (eco_vt.tcl); the wires are unchanged, so they are read again.
    eco_read_parasitics
    puts "ECO: [dict size $swapped] RVT delay cells and buffers ahead of $ends hold misses now ${swap_vt}VT"
    report_worst_slack -max
    report_worst_slack -min
  }
  set hold_vt [env_var_or_empty ECO_HOLD_VT]
  if {[info exists ::env(ECO_HOLD_CELLS)]} {
    foreach cell $::env(ECO_HOLD_CELLS) {
      unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_[expr {$hold_vt eq "" ? "*" : $hold_vt}]]
    }
  }
  # ECO_HOLD_CELLS_ONLY=1 bars the plain buffers from hold repair, so that it
  # uses the delay cells of ECO_HOLD_CELLS alone: on the seventh-pass top,
  # after the threshold swap, it put 1,382 RVT BUFx2 in chains of about nine
  # on the pass-through's inputs, 512 of them in the left strip's top 35 um,
  # and global routing still had 638 congested cells there after 20 rounds.
  if {[env_var_or_empty ECO_HOLD_CELLS_ONLY] eq "1"} {
    set_dont_use [get_lib_cells */BUF*]
  }
  # ECO_HOLD_REPAIR=0 leaves the resizer's hold repair out, so that only the
  # delay cells at the endpoints' own pins below mend hold. On the rebuilt
  # top the resizer put HB4xp67 cells where the pass-through inputs' long
  # wires start, timed without those wires; routed, one drove 20.1 fF with
  # 232 ps and a slew of 383 ps at SS, and sign-off's setup fell to -241.4 ps
  # on 347 endpoints (run record top_route_9).
  if {[env_var_or_empty ECO_HOLD_REPAIR] ne "0"} {
    if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
                   -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose} message]} {
      # RSZ-0060: the cap was reached; the buffers placed so far stay.
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "ECO: hold repair stopped at its cap of $::env(ECO_HOLD_BUFFER_PERCENT)% more cells"
    }
  }
  # Endpoints that hold repair leaves (RSZ-0064) get delay cells on their own
  # input pin, one a round, while their setup slack pays for the cell at the
  # slow corner: on the fourth-pass top the repair stopped at -60.6 ps on a
  # pass-through input whose setup slack was over 200 ps. The cells' fast-
  # corner delays at a light load (ps, from the kit's RVT Liberty) pick the
  # cell; the slow corner's are about twice those.
  if {[env_var_or_empty ECO_HOLD_PIN_ROUNDS] ne "" && [info exists ::env(ECO_HOLD_CELLS)]} {
    set hold_cells {HB4xp67 36 HB3xp67 28 HB2xp67 20 HB1xp67 13}
    # ECO_HOLD_PIN_BELOW (ps, default -0.5): endpoints whose hold slack is
    # under it get a cell, aimed at ECO_HOLD_MARGIN above zero. Without the
    # resizer's hold repair ahead of the rounds, it is set near the margin,
    # since sign-off's fast corner read hold a few picoseconds off the flow's.
    set pin_below [env_var_or_empty ECO_HOLD_PIN_BELOW]
    if {$pin_below eq ""} { set pin_below -0.5 }
    set micron [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $::env(ECO_HOLD_PIN_ROUNDS)} {incr round} {
      # The paths go first: a pin's setup slack is a new search, which frees
      # them.
      set found {}
      foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $pin_below] {
        lappend found [list [get_property $path endpoint] [get_property $path slack]]
      }
      set wanted {}
      foreach item $found {
        lassign $item pin hold
        if {[get_property $pin is_port]} continue
        lappend wanted [list $pin $hold [get_property $pin slack_max]]
      }
      set added 0
      set skipped 0
      foreach item $wanted {
        lassign $item pin hold setup
        set need [expr {-$hold + $::env(ECO_HOLD_MARGIN)}]
        set chosen ""
        foreach {cell delay} $hold_cells {
          if {$delay > $need + 10 && $cell ne "HB1xp67"} continue
          if {$setup - 2.2 * $delay > 10} {
            set chosen $cell
            break
          }
        }
        if {$chosen eq ""} {
          if {$skipped < 20} {
            puts [format "ECO: no room in setup at %s (hold %.1f ps, setup %.1f ps)" [get_full_name $pin] $hold $setup]
          }
          incr skipped
          continue
        }
        # Pin objects, since the names hold brackets that patterns would read
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        if {[catch {insert_buffer -buffer_cell ${chosen}_ASAP7_75t_[expr {$hold_vt eq "" ? "R" : $hold_vt}] \
                      -net [get_nets -of_objects $pin] -load_pins $pin \
                      -location $location -buffer_name ecohold -net_name ecohold_net} message]} {
          puts "ECO: no delay cell at [get_full_name $pin]: $message"
          incr skipped
          continue
        }
        incr added
      }
      puts "ECO hold round $round: [llength $wanted] endpoints under $pin_below ps, $added delay cells, $skipped without room in setup"
      report_worst_slack -min
      if {!$added} break
    }
  }
}
if {[env_var_or_empty ECO_HOLD_CELLS_ONLY] eq "1"} {
  unset_dont_use [get_lib_cells */BUF*]
}
set_dont_use $::env(DONT_USE_CELLS)

# Only new and resized cells move: on the fourth-pass top a legalisation of
# everything moved 15,913 cells for 902 new ones and sent 25,060 nets back
# to routing. Unchanged cells are locked around it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && $cell_before($name) == [eco_cell_state $inst]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO after repair (extracted parasitics; new nets without wires):"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -violators -format end -digits 1 > $::env(REPORTS_DIR)/eco_slew_after.rpt

if {$reroute_all} {
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] || $cell_before($name) != [eco_cell_state $inst]} {
      incr changed_cells
    }
  }
  set stripped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  puts "ECO: $changed_cells cells added, resized or moved; wires of $stripped nets removed"
  source $::env(MCE_SCRIPT_DIR)/clock_release.tcl
  write_db $::env(RESULTS_DIR)/4_cts.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
} else {

  # Nets to route again
  set changed_cells 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && $cell_before($name) == [eco_cell_state $inst]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set touched_net([$net getName]) 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) != [eco_net_pins $net]} {
      set touched_net($name) 1
    }
  }
  # Signal nets with two or more pins and no wire are routed as well: on
  # slice_route_5 two of the new clock nets came out of the ECO without
  # one, and sign-off's extraction found them open.
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && ![info exists touched_net([$net getName])]} {
      set touched_net([$net getName]) 1
      incr unwired
    }
  }
  puts "ECO: $unwired more nets without a wire"
  # ECO_REROUTE_NETS: a file of more nets to route again, one a line, first
  # field the net's name (flow/edge_pins.py writes the nets whose wires meet
  # a pin in a first-iteration worker box that holds none of its access
  # points; the incremental router stops on DRT-1231 at such a pin).
  set listed 0
  if {[env_var_or_empty ECO_REROUTE_NETS] ne ""} {
    set listing [open $::env(ECO_REROUTE_NETS)]
    foreach line [split [read $listing] "\n"] {
      if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
      set name [lindex [split $line "\t"] 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 765 "ECO: net $name of $::env(ECO_REROUTE_NETS) is not in the database."
      }
      if {![info exists touched_net([$net getName])]} {
        set touched_net([$net getName]) 1
        incr listed
      }
    }
    close $listing
    puts "ECO: $listed more nets from $::env(ECO_REROUTE_NETS)"
  }
  # The signal nets of the router's markers left on the routed database
  # (ECO_DRC_REPORT, its 5_route_drc.rpt) are routed again as well: the
  # seventh pass ended with an M2 short between two signal nets.
  set marked 0
  if {[env_var_or_empty ECO_DRC_REPORT] ne ""} {
    set report [open $::env(ECO_DRC_REPORT)]
    foreach line [split [read $report] "\n"] {
      if {![regexp {^\s*srcs:} $line]} continue
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        # The report escapes brackets as the database's names do.
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {"\\" ""} $name]] }
        if {$net eq "NULL"} {
          utl::error FLW 763 "ECO: net $name of the router's markers is not in the database."
        }
        if {[$net getSigType] in {POWER GROUND}} continue
        if {![info exists touched_net([$net getName])]} { incr marked }
        set touched_net([$net getName]) 1
      }
    }
    close $report
    puts "ECO: $marked more nets from the router's markers in $::env(ECO_DRC_REPORT)"
  }
  set rerouted 0
  foreach name [array names touched_net] {
    set net [$block findNet $name]
    if {$net == "NULL"} continue
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "ECO: $changed_cells cells added, resized or moved; [array size touched_net] nets to route again"

  source $::env(MCE_SCRIPT_DIR)/clock_release.tcl
  # Few congestion rounds: the nets that changed are few, and detailed routing
  # mends what is left.
  global_route -end_incremental -allow_congestion \
    -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
  global_connect
  # Every signal net with two or more pins must have come out with a wire.
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
  }
  if {[llength $open_nets]} {
    utl::error FLW 766 "ECO: [llength $open_nets] nets without a wire after routing: [lrange $open_nets 0 9]"
  }

  write_db $::env(RESULTS_DIR)/5_2_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc

  # Timing on the placement estimate for the rerouted nets is not sign-off's;
  # the record reads sign-off's run on the finished database.
  estimate_parasitics -placement
  puts "ECO end (placement estimate on the new nets):"
  report_worst_slack -max
  report_worst_slack -min
}
