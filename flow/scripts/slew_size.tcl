# Slew repair by sizing on a routed database
#
# On the slice's incremental ECO, repair_design found the pins over their
# slew limit on the extracted parasitics and changed nothing (run record
# slice_route_5). Here the driver of each such pin is sized up instead, one
# step a round, within its own function and threshold: the cells of the
# same name before the drive ('BUFx3' gives 'BUF') and the same threshold
# suffix, that the flow's list does not bar, ordered by area. A driver with
# no larger cell (a scan flop) gets a buffer (::mce_slew_size_buffer,
# BUFx6f LVT unless set) beside it for all its loads. Pins and wires
# stay where they are; the caller legalises the wider cells and routes their
# nets again. ::mce_slew_size_rounds rounds at most; eco_read_parasitics (the
# caller's) reads the parasitics again after each, since the timer drops
# those of a replaced cell's nets. Sourced by eco_routed.tcl.

proc slew_size_barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc slew_size_violators {} {
  set pins {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end -digits 1
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc slew_size_next {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> family vt]} {
    return ""
  }
  set own_area ""
  set options {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family]x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]} continue
    set area [get_property $cell area]
    if {$name eq $master} { set own_area $area; continue }
    if {[slew_size_barred $name]} continue
    lappend options [list $area $name]
  }
  if {$own_area eq ""} { return "" }
  foreach option [lsort -real -index 0 $options] {
    lassign $option area name
    if {$area > $own_area} { return $name }
  }
  return ""
}

# ::mce_slew_size_limit (ps, optional): the rounds size against this
# tighter limit, for the routes that the changed nets get afterwards; the
# kit's own limit (320 ps, default_max_transition of its Liberty) is set
# back after them. On slice_route_5 a driver sized to just under 320 ps on
# the old route read 387.5 ps after its net was routed again.
if {[info exists ::mce_slew_size_limit] && $::mce_slew_size_limit ne ""} {
  set_max_transition $::mce_slew_size_limit [current_design]
}
set sized {}
set buffered {}
if {![info exists ::mce_slew_size_buffer]} { set ::mce_slew_size_buffer BUFx6f_ASAP7_75t_L }
for {set round 1} {$round <= $::mce_slew_size_rounds} {incr round} {
  set pins [slew_size_violators]
  if {![llength $pins]} break
  set drivers {}
  foreach name $pins {
    # Names from the report, brackets and all: look the pin up exactly.
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slew sizing: no pin $name"
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver ""
      foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set driver $other
      }
      if {$driver eq ""} continue
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  set changed 0
  foreach inst_name [dict keys $drivers] {
    set inst [get_cells $inst_name]
    set master [get_property $inst ref_name]
    set next [slew_size_next $master]
    if {$next eq ""} {
      # A register (SDFHx1 has no larger size) gets a buffer beside it that
      # drives the whole net, so that its own pin drives only the stub.
      if {[dict exists $buffered $inst_name]} continue
      set out ""
      foreach pin [get_pins -of_objects $inst -filter "direction==output"] { set out $pin }
      set net [get_nets -of_objects $out]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      lassign [[sta::sta_to_db_pin $out] getAvgXY] found x y
      set micron [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$::mce_slew_size_buffer] 0] -net $net \
        -load_pins $loads -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name slewbuf -net_name slewbuf_net
      puts "Slew sizing: $::mce_slew_size_buffer after $inst_name ($master), for its [llength $loads] loads"
      dict set buffered $inst_name 1
      incr changed
      continue
    }
    replace_cell [sta::find_instance $inst_name] [lindex [get_lib_cells */$next] 0]
    dict set sized $inst_name $next
    incr changed
  }
  eco_read_parasitics
  puts "Slew sizing round $round: [llength $pins] pins over their limit, $changed drivers sized up"
  if {!$changed} break
}
if {[info exists ::mce_slew_size_limit] && $::mce_slew_size_limit ne ""} {
  set_max_transition 320 [current_design]
}
set left [llength [slew_size_violators]]
puts "Slew sizing: [dict size $sized] cells sized up, [dict size $buffered] registers buffered, $left pins still over their limit"
report_worst_slack -max
report_worst_slack -min
