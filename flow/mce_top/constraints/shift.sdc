# mce_top, scan shift mode (ps, fF)

# Shift clock
# The tester drives clk_core and hclk from one shift clock, so the two trees
# form one clock in this mode, and scan_en reaches every SE pin within it.
set period 10000
create_clock -name shift_clock -period $period [get_ports {clk_core hclk}]
set_clock_uncertainty -setup 75 [get_clocks shift_clock]
set_clock_uncertainty -hold 8 [get_clocks shift_clock]

# Test inputs
# Shift and capture at the shift clock: scan_en switches between them, so it
# is a timed input below, and every SE pin of the scan flops and clock gates
# has its setup and hold checked against it.
# Test mode: the reset pins bypass the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Both resets stay at their inactive level while the chains shift, as the
# scan protocol requires of every asynchronous reset with scan_en high; the
# scan shift simulation (flow/scan_shift.py) holds them high from the end of
# its reset pulse through every shift cycle. Their release is timed in the
# functional mode, where they reach the reset synchronizers.
set_case_analysis 1 [get_ports {rst_core_n hresetn}]

# Boundary drive and load
if {![info exists ::env(ABSTRACT_VIEW)]} {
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

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival shift_clock]
set budget 2000

# Ports
# With scan_mode high the resets are plain data from the tester.
set inputs [get_ports {bf_valid bf_data[*] bf_tile[*] bf_angle[*] bf_last_angle out_ready pt_in_valid pt_in_data[*] rst_core_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn scan_in[*] scan_en scan_mode}]
set outputs [get_ports {bf_ready out_valid out_data[*] out_tile[*] out_last pt_out_valid pt_out_data[*] ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq scan_out[*]}]
set_input_delay {*}$shift -max $budget $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max $budget $outputs
set_output_delay {*}$shift -min 0 $outputs
