# Macros and the pockets between them, for the clock tree and the placement
#
# Sourced inside the flow's procedures, so the results are global.

global macros pockets row_height

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A pocket lies between two neighbouring macros that are wider apart than a
# few rows, up to the lower of their tops. Its mouth is the first row above.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set macros [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $macros]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pockets {}
for {set i 0} {$i + 1 < [llength $macros]} {incr i} {
  set west [lindex $macros $i]
  set east [lindex $macros [expr {$i + 1}]]
  set bottom [expr {max([$west yMin], [$east yMin])}]
  set top [expr {min([$west yMax], [$east yMax])}]
  if {[$east xMin] - [$west xMax] < 10 * $row_height || $top <= $bottom} continue
  set mouth ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $top || [$box xMax] < [$west xMax] || [$box xMin] > [$east xMin]} continue
    if {$mouth eq "" || [$box yMin] < $mouth} { set mouth [$box yMin] }
  }
  lappend pockets [list [$west xMax] [$east xMin] $bottom $top $mouth]
  puts [format "Pocket %d: x %.2f to %.2f um, y %.2f to %.2f um, mouth at y %.2f um" \
    [expr {[llength $pockets] - 1}] [expr {[$west xMax] / double($units)}] \
    [expr {[$east xMin] / double($units)}] [expr {$bottom / double($units)}] \
    [expr {$top / double($units)}] [expr {$mouth / double($units)}]]
}
if {![llength $pockets]} {
  utl::warn FLW 770 "No pocket between macros."
}

proc ::pocket_at {x y} {
  set index 0
  foreach pocket $::pockets {
    lassign $pocket x_min x_max y_min y_max
    if {$x > $x_min && $x < $x_max && $y < $y_max} { return $index }
    incr index
  }
  return -1
}

proc ::macro_at {x y} {
  foreach box $::macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $box }
  }
  return ""
}

