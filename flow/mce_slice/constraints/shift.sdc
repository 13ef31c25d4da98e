# mce_slice, scan shift mode (ps, fF)

# Shift clock
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test inputs
# Shift and capture at the shift clock: scan_en switches between them, so it
# is a timed input like the others below, and every SE pin of the scan flops
# and clock gates has its setup and hold checked against it.

# Boundary drive and load
if {![info exists ::env(ABSTRACT_VIEW)]} {
  # The abstract is written without drivers, because write_timing_model would
  # add the clock driver's delay to every arc of the view.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros, typical view only
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Partition boundary
# The same share as in functional mode: the top gets 60% of the cycle, for
# scan_en as for the other inputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set boundary [expr {0.6 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
