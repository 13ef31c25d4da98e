# Revision 2 top floorplan: revision 1's, with a 6 um row channel and the
# strip registers' band reaching down to the lowest pass-through pin

set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $units}]
set die_height [expr {[$die yMax] / $units}]

# Slices
# The pass-through strips and the row channel are fixed. The spine takes the
# width that is left, and the north and south margins the height.
set strip 12.0
set row_channel 6.0
set slice [$db findMaster mce_slice]
set slice_width [expr {[$slice getWidth] / $units}]
set slice_height [expr {[$slice getHeight] / $units}]
set spine [expr {$die_width - 2 * ($strip + $slice_width)}]
set margin [expr {($die_height - 2 * $slice_height - $row_channel) / 2}]
if {$spine < 36.0 || $margin < 0 || $margin > 12.0} {
  utl::error FLW 731 "Die $die_width x $die_height leaves a spine of $spine um and margins\
    of $margin um around slices of $slice_width x $slice_height."
}
utl::info FLW 733 "Spine $spine um, north and south margins $margin um."

set west $strip
set east [expr {$strip + $slice_width + $spine}]
set south $margin
set north [expr {$margin + $slice_height + $row_channel}]

# Every slice turns its port edge to the spine.
set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $slice} {
    lappend slices [$inst getName]
  }
}
if {[llength $slices] != 4} {
  utl::error FLW 732 "Expected four slices, found [llength $slices]."
}
foreach {index x y orientation} [list \
    0 $west $north R0 \
    1 $east $north MY \
    2 $west $south MX \
    3 $east $south R180] {
  set name [lsearch -inline -glob $slices "*u_slice_$index*"]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Row channel
# With MCE_PLAIN_ROW_CHANNEL the channel between the slice rows gets no rows
# over the slice columns, so that the placer cannot spill the spine's logic
# into it (3,218 of the third pass's 4,684 routing violations lay there). A
# placement blockage cannot serve, because the global placer counts it into
# the strips' regions too and then diverges (GPL-0305). It is off, because
# hold repair after the tree then left 89 buffers unplaced (DPL-0036), with
# the worst hold at the pass-through's first stage.
if {[info exists ::env(MCE_PLAIN_ROW_CHANNEL)] && $::env(MCE_PLAIN_ROW_CHANNEL)} {
  set upper_west [[$block findInst [lsearch -inline -glob $slices "*u_slice_0*"]] getBBox]
  set upper_east [[$block findInst [lsearch -inline -glob $slices "*u_slice_1*"]] getBBox]
  set lower_west [[$block findInst [lsearch -inline -glob $slices "*u_slice_2*"]] getBBox]
  set channel_low [$lower_west yMax]
  set channel_high [$upper_west yMin]
  set gaps [list [$upper_west xMin] [$upper_west xMax] [$upper_east xMin] [$upper_east xMax]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $channel_low || [$row_box yMax] > $channel_high} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_name [$row getName]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    set row_low [$row_box xMin]
    set row_high [$row_box xMax]
    odb::dbRow_destroy $row
    set part 0
    foreach {from to} [list $row_low [lindex $gaps 0] [lindex $gaps 1] [lindex $gaps 2] [lindex $gaps 3] $row_high] {
      set first [expr {$row_low + $site_width * int(ceil(double($from - $row_low) / $site_width))}]
      set count [expr {int(($to - $first) / $site_width)}]
      if {$count > 0} {
        odb::dbRow_create $block ${row_name}_$part $site $first [lindex $origin 1] $orientation HORIZONTAL \
          $count $site_width
      }
      incr part
    }
  }
}

# Output buffer memories
# Stacked at the spine's south end, in the middle of the spine, with their
# pins turned east to the spine's logic. The south-west slice's port edge
# faces the spine: memories flush against it covered 342 of its 421 pins,
# which the detailed router could then reach on no layer (the slice blocks
# M1 to M5 and the memory M1 to M4). The channel on each side carries the
# slice's pins and the memories' own.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64"} {
    lappend rams [$inst getName]
  }
}
set ram_width [expr {[[$db findMaster fakeram_256x64] getWidth] / $units}]
set site 0.216
set ram_x [expr {$site * round(($strip + $slice_width + ($spine - $ram_width) / 2) / $site)}]
set y $south
foreach name [lsort $rams] {
  place_macro -macro_name $name -location [list $ram_x $y] -orientation MY
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y + [[[$block findInst $name] getMaster] getHeight] / $units}]
}

# Pass-through strips
# Stage 1 registers go next to the west pins and stage 2 next to the east
# pins, so that both port budgets see a short hop and the hop between the
# stages gets the whole cycle. Pins and registers span the north slice row,
# so that the hop runs straight across over the north slices on M6 with its
# repeaters in the spine. Level with the row channel, the 513 bits had only
# that band of M6 and overflowed at the strips.
proc strip_region {block name x_low x_high y_low y_high} {
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {int($x_low * $units)}] [expr {int($y_low * $units)}] \
    [expr {int($x_high * $units)}] [expr {int($y_high * $units)}]
  $region setRegionType INCLUSIVE
  return [odb::dbGroup_create $region $name]
}

set core [$block getCoreArea]
set band_low $north
# The pins keep revision 1's distance from the north edge, so the lowest of
# them now lie level with the row channel, below the north slice row. The
# band reaches down to them, to keep every register next to its pin.
foreach port [$block getBTerms] {
  if {[string match pt_* [$port getName]]} {
    foreach pin [$port getBPins] {
      set band_low [expr {min($band_low, [[$pin getBBox] yMin] / $units - 1.0)}]
    }
  }
}
set band_high [expr {$north + $slice_height}]
# The registers keep to the outer part of each strip, because the legalizer
# keeps every other cell out of a group's region, and the port buffers and
# the later hold and repeater buffers need rows beside them. Over the whole
# strip it pushed the port buffers up to 70 um away, into the margins.
set register_column 4.5
set stage_in [strip_region $block west_strip [expr {[$core xMin] / $units}] \
                [expr {[$core xMin] / $units + $register_column}] $band_low $band_high]
foreach cell [get_fanout -from [get_ports {pt_in_valid pt_in_data[*]}] -flat -only_cells -endpoints_only] {
  $stage_in addInst [sta::sta_to_db_inst $cell]
}

set stage_out [strip_region $block east_strip [expr {[$core xMax] / $units - $register_column}] \
                 [expr {[$core xMax] / $units}] $band_low $band_high]
foreach cell [get_fanin -to [get_ports {pt_out_valid pt_out_data[*]}] -flat -only_cells -startpoints_only] {
  $stage_out addInst [sta::sta_to_db_inst $cell]
}
