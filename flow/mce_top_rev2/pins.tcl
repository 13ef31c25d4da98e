# Revision 2 top pins
#
# Each pin takes its layer and shape from revision 1's placed top. North,
# west and east pins keep their offsets from the north-west corner, and south
# pins their x on the new south edge, which keeps their order too. The shapes
# are copied in database units, because place_pin rounds the half-unit
# centres of the M6 and M7 pins.

set block [ord::get_db_block]
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(MCE_PIN_REFERENCE)
set reference_block [[$reference getChip] getBlock]
if {[$reference_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
  utl::error FLW 743 "Revision 1's top has other database units."
}
set reference_die [$reference_block getDieArea]
set drop [expr {[$reference_die yMax] - [[$block getDieArea] yMax]}]
set tech [[ord::get_db] getTech]

set unmatched {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set old [$reference_block findBTerm [$port getName]]
  if {$old eq "NULL" || [llength [$old getBPins]] != 1} {
    lappend unmatched [$port getName]
    continue
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach shape [[lindex [$old getBPins] 0] getBoxes] {
    set shift [expr {[$shape yMin] > [$reference_die yMin] ? $drop : 0}]
    odb::dbBox_create $pin [$tech findLayer [[$shape getTechLayer] getName]] \
      [$shape xMin] [expr {[$shape yMin] - $shift}] [$shape xMax] [expr {[$shape yMax] - $shift}]
  }
  $pin setPlacementStatus FIRM
}
odb::dbDatabase_destroy $reference

if {[llength $unmatched] > 0} {
  utl::error FLW 742 "[llength $unmatched] pins have no place in revision 1's top, [lindex $unmatched 0] first."
}
