# Revision 2 slice pins
#
# Each pin takes its layer, shape and place from revision 1's placed slice,
# copied in database units. The slice became shorter at its north edge only,
# so the east-edge pins keep their offsets from the south-west corner. A pin
# that revision 1 does not have goes on the east edge by revision 1's rule.

set block [ord::get_db_block]
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(MCE_PIN_REFERENCE)
set reference_block [[$reference getChip] getBlock]
if {[$reference_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
  utl::error FLW 743 "Revision 1's slice has other database units."
}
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
    odb::dbBox_create $pin [$tech findLayer [[$shape getTechLayer] getName]] \
      [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
  $pin setPlacementStatus FIRM
}
odb::dbDatabase_destroy $reference

if {[llength $unmatched] > 0} {
  utl::warn FLW 741 "[llength $unmatched] pins are not in revision 1's slice and go on the east edge."
  set_io_pin_constraint -region right:* -pin_names $unmatched
}
