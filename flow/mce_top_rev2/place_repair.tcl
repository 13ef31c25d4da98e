# Setup repair on the global placement, legalized by the detailed placement that follows
#
# Revision 1's step without pin swaps: on revision 2's top the swap tried to
# move a pin off a crossing net that place_crossing_nets.tcl keeps as
# dont_touch, and repair stopped (ODB-0372 at _088121_/B).

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_pin_swap -verbose
report_worst_slack -max
report_tns

# Repair buffers join the rails
global_connect
