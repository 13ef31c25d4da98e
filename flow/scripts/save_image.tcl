# Layout picture of a database, for the run records
#
# IMAGE_AREA (x0 y0 x1 y1 in um, optional) draws that window alone, and
# IMAGE_LAYERS (optional) shows those layers' shapes with the supply nets,
# for a picture of the power grid.

if {![gui::enabled]} {
  read_db $::env(IMAGE_DB)
  gui::show "source [info script]" false
} else {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  set area {}
  if {[info exists ::env(IMAGE_AREA)]} {
    set area [list -area $::env(IMAGE_AREA)]
  }
  if {[info exists ::env(IMAGE_LAYERS)]} {
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    foreach layer $::env(IMAGE_LAYERS) {
      gui::set_display_controls "Layers/$layer" visible true
    }
  }
  save_image -resolution [expr {[llength $area] ? 0.02 : 0.2}] {*}$area $::env(IMAGE_PNG)
}
