# Synthesis with a delay target for ABC
#
# The flow's ABC script gives the mapper no delay target, so its area
# recovery relaxes every cone up to the deepest one of the level: the
# slice's 25-bit sum u_apply.partial_i became a ripple of 22 majority gates,
# 950 ps at SS. Without -script, Yosys runs ABC's own mapping and sizing
# against -D (ABC_CLOCK_PERIOD_IN_PS).
proc abc {args} {
  set at [lsearch -exact $args -script]
  if {$at >= 0} {
    set args [lreplace $args $at [expr {$at + 1}]]
  }
  yosys abc {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
