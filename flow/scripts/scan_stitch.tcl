# Scan chains stitched by location

set db [ord::get_db]
set block [ord::get_db_block]
set row_band 5.4

proc port_position {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Removes a tie cell or buffer whose output nobody reads, and what fed it.
proc remove_dead_driver {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] > 1 || $driver == "NULL"} {
    return
  }
  set cell [$driver getInst]
  if {![regexp {^(TIE|BUF)} [[$cell getMaster] getName]]} {
    return
  }
  set input "NULL"
  if {[$cell findITerm A] != "NULL"} {
    set input [[$cell findITerm A] getNet]
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  remove_dead_driver $input
}

# Returns the input pin of the port's output buffer, adding the buffer
# where the port has none.
proc output_buffer_input {block name} {
  set port_net [[$block findBTerm $name] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  set buffer [port_buffer $block $name]
  if {$driver != "NULL"} {
    set old [$driver getNet]
    $driver disconnect
    remove_dead_driver $old
  }
  [$buffer findITerm Y] connect $port_net
  return [$buffer findITerm A]
}

# Returns the net behind the port's input buffer, adding the buffer where the
# port has none.
proc input_buffer_output {block name} {
  set port [$block findBTerm $name]
  set port_net [$port getNet]
  if {$port_net == "NULL"} {
    set port_net [odb::dbNet_create $block $name]
    $port connect $port_net
  }
  set loads [$port_net getITerms]
  if {[llength $loads] == 1} {
    set cell [[lindex $loads 0] getInst]
    if {[string match BUF* [[$cell getMaster] getName]]} {
      return [[$cell findITerm Y] getNet]
    }
  }
  set buffer [port_buffer $block $name]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm Y] connect $net
  return $net
}

# A buffer for a scan port, placed at the pin
proc port_buffer {block name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set label [string map {"\[" _ "\]" ""} $name]
  set buffer [odb::dbInst_create $block $master ${label}_buffer]
  lassign [port_position $block $name] x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Chains of each clock
# SCAN_CHAINS holds one clock:index entry a chain. The chains of one clock
# take bands of equal flop count from west to east.
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chains $clock $index
}

set stitched {}
dict for {clock indices} $chains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                       [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    dict set stitched [$inst getName] $clock
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $indices]
  set band_size [expr {([llength $flops] + $count - 1) / $count}]
  set band_height [expr {int($row_band * [$block getDbUnitsPerMicron])}]

  set band 0
  foreach index $indices {
    set members [lrange $flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]

    # Groups apart in x
    # Flops more than two row bands apart in x (an edge strip of the top and
    # the spine) are stitched group by group, so that the chain crosses from
    # one clock group to the other once instead of on every row. A group
    # narrower than a row band is stitched along its length, which keeps
    # consecutive flops on the same clock leaf: on the eighth-pass top the
    # east strip's rows ran across it, and its scan paths missed hold at FF.
    set groups {}
    set group {}
    foreach flop $members {
      if {[llength $group] && [lindex $flop 0] - [lindex $group end 0] > 2 * $band_height} {
        lappend groups $group
        set group {}
      }
      lappend group $flop
    }
    lappend groups $group

    set order {}
    foreach group $groups {
      set width [expr {[lindex $group end 0] - [lindex $group 0 0]}]
      if {[llength $groups] > 1 && $width < $band_height} {
        lappend order {*}[lsort -integer -index 1 $group]
        continue
      }

      # Row bands, alternating direction
      set rows {}
      foreach flop $group {
        dict lappend rows [expr {[lindex $flop 1] / $band_height}] $flop
      }
      set turn 0
      foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 0 [dict get $rows $row]]
        if {$turn} {
          set line [lreverse $line]
        }
        lappend order {*}$line
        set turn [expr {!$turn}]
      }
    }

    # Start at the end nearer to scan_in
    set source [port_position $block "scan_in\[$index\]"]
    set sink [port_position $block "scan_out\[$index\]"]
    set first [lrange [lindex $order 0] 0 1]
    set last [lrange [lindex $order end] 0 1]
    if {[distance $source $last] + [distance $sink $first] <
        [distance $source $first] + [distance $sink $last]} {
      set order [lreverse $order]
    }

    # Stitch
    # ASAP7's scan flops have only QN, so every stage inverts the shifted data.
    set previous [input_buffer_output $block "scan_in\[$index\]"]
    foreach flop $order {
      set inst [lindex $flop 2]
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set tail [output_buffer_input $block "scan_out\[$index\]"]
    set old [$tail getNet]
    $tail disconnect
    $tail connect $previous
    remove_dead_driver $old
    utl::info FLW 711 "Scan: chain $index on $clock, [llength $order] flops."
    incr band
  }
}

# Every scan flop sits in one chain
set missing 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    incr missing
  }
}
if {$missing} {
  utl::error FLW 712 "Scan: $missing scan flops are on no chain clock."
}

# Buffers from placement's repair and the scan port buffers join the rails
global_connect
