# Picture of a clock tree: macros, and a line from every clock driver to each
# of its loads, coloured by the driver's level, written as ImageMagick drawing
# commands (CLOCK_IMAGE_MVG) for convert

read_db $::env(CLOCK_IMAGE_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set scale 4.0
set width [expr {[$die dx] / $units * $scale}]
set height [expr {[$die dy] / $units * $scale}]
proc image_x {x} { return [format %.1f [expr {$x / $::units * $::scale}]] }
proc image_y {y} { return [format %.1f [expr {$::height - $y / $::units * $::scale}]] }

set colours {
  clkroot #ff3030 clktrunk #ff3030 clkhub #ffa000 clkbranch #ffa000
  clkregion #ffff40 clkmid #40c0ff clkleaf #40ff80 clkpad #c080ff ICG #ff40ff
}
set out [open $::env(CLOCK_IMAGE_MVG) w]
puts $out "viewbox 0 0 [format %.0f $width] [format %.0f $height]"
puts $out "fill black rectangle 0,0 [format %.0f $width],[format %.0f $height]"

# Macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "fill '#505050' rectangle [image_x [$box xMin]],[image_y [$box yMax]] [image_x [$box xMax]],[image_y [$box yMin]]"
}

# Clock nets, leaves last so that the upper levels stay visible
set lines {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set colour #808080
  foreach {prefix value} $colours {
    if {[string match $prefix* [$inst getName]] || [string match $prefix* [[$inst getMaster] getName]]} { set colour $value }
  }
  lassign [$driver getAvgXY] found x0 y0
  set order [expr {$colour eq "#40ff80" ? 0 : 1}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x1 y1
    lappend lines [list $order "stroke '$colour' stroke-width [expr {$order ? 1.5 : 0.5}] line [image_x $x0],[image_y $y0] [image_x $x1],[image_y $y1]"]
  }
}
puts $out "fill none"
foreach line [lsort -integer -index 0 $lines] { puts $out [lindex $line 1] }
close $out
puts "clock_image: [llength $lines] lines in $::env(CLOCK_IMAGE_MVG)"
