# Top power grid: M8 and M9 mesh down to the slices' M5 pins
#
# Sign-off's static IR check feeds each slice's current into the middle of
# its M5 pin straps. With M6 straps only at the level's own 10.8 um pitch,
# none of them crossed the slices' pins there (4.5 um off), and the current
# ran along the 0.12 um M5 pins: 6.68% drop on VDD on the fifth pass against
# 2%. The grid below gives each slice row an M6 pair on that line, M7 over
# the slices' pins with the vias stacked, and a denser M8 and M9 mesh.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster mce_slice]
set slice_middle [expr {[$slice getHeight] / 2.0 / $units}]

# Spine, strips and channels
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
# The M5 pairs repeat every 5.4 um from the core's left edge, which leaves the
# last pair 5.3 um inside its right edge, and the cells beyond it drew their
# current along the M1 and M2 rails: on the seventh pass's ECO database every
# instance with more than 14 mV (2%) of static drop, on either rail, lay at
# x 465 to 473 um, beside the port registers of the right strip (worst
# 17.7 mV VDD and 19.9 mV VSS at x 472.0 um), and none elsewhere went over
# 12.1 mV. One more pair stands 1.3 um inside the right edge, inside the
# strip's M6 straps, so that both rails via up to them.
set core_width [expr {([[$block getCoreArea] xMax] - [[$block getCoreArea] xMin]) / double($units)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$core_width - 1.3}] -number_of_straps 1
# The rows of the spine start 2 um (the rows' macro halo) from the slices'
# facing edges, where the periodic M5 pairs fall into the halo: the first
# pair that the spine's rails reach stands 4.0 um inside the west row edge
# and the last 2.9 um inside the east one. The clock trunk's buffers sit
# along that west edge, and on the rebuilt top (run record top_route_8) the
# static drop on VSS peaked there at 15.1 mV (2.15%): 11 mV at the first pair,
# and 4 mV more along the M1 and M2 rails to the row's end. One more pair
# stands 0.3 um inside each row edge that faces a slice across the spine.
set halo_x $::env(MACRO_ROWS_HALO_X)
set core_x [expr {[[$block getCoreArea] xMin] / double($units)}]
set core_middle [expr {$core_x + $core_width / 2.0}]
set spine_edges {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice} continue
  set box [$inst getBBox]
  if {[$box xMax] / double($units) < $core_middle} {
    lappend spine_edges [expr {[$box xMax] / double($units) + $halo_x + 0.3 - $core_x}]
  } else {
    lappend spine_edges [expr {[$box xMin] / double($units) - $halo_x - 0.3 - 0.312 - $core_x}]
  }
}
foreach edge [lsort -real -unique $spine_edges] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $edge \
    -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4

# Slice rows on M8
# Sign-off feeds each slice's whole current into the middle of its M5 pins,
# so every slice row gets an M8 pair against that line, VDD below and VSS
# above, and the regular M8 straps that would touch it are left out.
set core_y [expr {[[$block getCoreArea] yMin] / double($units)}]
set rows {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice} continue
  lappend rows [expr {[[$inst getBBox] yMin] / double($units) + $slice_middle - $core_y}]
}
foreach row [lsort -real -unique $rows] {
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 50.0 -offset [expr {$row - 1.6}] \
    -number_of_straps 1 -starts_with POWER
}

# Mesh
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 8.0 -offset 6.0
# The bumps land on these M9 straps, so rerun flow/bumps.py after any change here.
# The kit's deck allows M8 and M9 2.0 um wide at most (M9.W.5): the seventh
# pass's 6.0 um M9 at 25 um pitch failed it on every strap, so M9 keeps the
# same metal per rail as 2.0 um straps at 8 um pitch.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 3.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's M6 to M7 vias stand 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Without a cut pitch the M8 to M9 via arrays break the GDS writer's rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices, joined at their M5 pins
# One M6 pair straddles the pin centre line. The slices' pin pairs start
# 3.2 to 3.3 um from the left edge in either mirror image and repeat every
# 5.4 um, and the M7 straps stand over every other pair, VSS over a VSS pin
# and VDD over a VDD pin, so that the M7 to M6 and M6 to M5 vias stack.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mce_slice -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
  -offset [expr {fmod($slice_middle - 0.192, 10.8)}] -starts_with POWER
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 3.375 \
  -starts_with GROUND
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# Output buffer memories, joined from their M4 rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
