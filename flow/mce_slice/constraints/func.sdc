# mce_slice, functional mode (ps, fF)

# Engine clock
set period 909
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test inputs
# scan_en is 0 in function, as the SoC's test controller holds it. Sign-off
# holds it there in this mode and times its setup and hold at every SE pin of
# the scan flops and clock gates in the shift mode, where it switches against
# the 10 ns shift clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {![info exists ::env(ABSTRACT_VIEW)]} {
  # The flow leaves scan_en free, so that its hold repair also sees the shift
  # paths at the SI pins. Its setup against this mode's 909 ps is no
  # requirement, since it switches only at the shift clock.
  set_false_path -setup -from [get_ports scan_en]
}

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
# Every port is registered on both sides, and the top gets 60% of the cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set boundary [expr {0.6 * $period}]
set inputs [get_ports -filter "direction == input" {rst_core_n scan_in[*] dist_* seq_* disp_* res_take}]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Test controls
# In the flow the hold repair takes scan_en's arrival from this budget: the
# top's pins keep 20% of the cycle, and the top's side takes 40% here.
# Sign-off holds scan_en at 0 in this mode; its budget there is the shift
# mode's.
set controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $controls
set_input_delay {*}$outside -min 0 $controls
