# Top pins by edge
# North and south pins stay within the spine's x span, and west and east pins
# within the north 75% of their edges, so that revision 2 moves none of them.
# The pass-through pins span the north slice row, beside their strip
# registers, so that each bit of the hop runs straight across on M6.

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $units}]
set die_height [expr {[[$block getDieArea] yMax] / $units}]

# The spine lies between the slices' facing edges, the row channel between
# the slice rows.
set spine_west 0
set spine_east $die_width
set channel_low 0
set channel_high $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "mce_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] / $units < $die_width / 2} {
    set spine_west [expr {max($spine_west, [$box xMax] / $units)}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin] / $units)}]
  }
  set slice_height [expr {[[$inst getMaster] getHeight] / $units}]
  if {[$box yMax] / $units < $die_height / 2} {
    set channel_low [expr {max($channel_low, [$box yMax] / $units)}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin] / $units)}]
  }
}
# Half a micron inside, so that no pin shape reaches past the slices' edges
set spine "[expr {$spine_west + 0.5}]-[expr {$spine_east - 0.5}]"
set level "[expr {$channel_high + 2.0}]-[expr {$channel_high + $slice_height - 2.0}]"

proc port_names {block patterns} {
  set names {}
  foreach port [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
        break
      }
    }
  }
  return $names
}

set_io_pin_constraint -region top:$spine -pin_names [port_names $block \
  {bf_* ahb_* clk_core rst_core_n hclk hresetn scan_*}]
set_io_pin_constraint -region bottom:$spine -pin_names [port_names $block {out_*}]
set_io_pin_constraint -region left:$level -pin_names [port_names $block {pt_in_*}]
set_io_pin_constraint -region right:$level -pin_names [port_names $block {pt_out_*}]
