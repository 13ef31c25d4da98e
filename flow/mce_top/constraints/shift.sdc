# mce_top, scan shift mode (ps, fF)

# Shift clocks
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test inputs
# Shift and capture at the shift clocks: scan_en switches between them, so it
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
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival hclk]
set budget 2000

# Engine ports
# With scan_mode high the resets are plain data from the tester.
set core_in [get_ports {bf_valid bf_data[*] bf_tile[*] bf_angle[*] bf_last_angle out_ready pt_in_valid pt_in_data[*] rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_out [get_ports {bf_ready out_valid out_data[*] out_tile[*] out_last pt_out_valid pt_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# Fabric ports
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn scan_in[11]}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq scan_out[11]}]
set_input_delay {*}$fabric -max $budget $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max $budget $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Test controls reach both domains. The tester launches them against the
# fabric's shift clock, and the clk_core loads take them within the same
# 10 ns shift cycle, since both shift clocks come from the tester in phase.
set controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric -max $budget $controls
set_input_delay {*}$fabric -min 0 $controls
set_max_delay $period -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk_core]

# Clock domain crossings
# Chains never cross between the clocks, and the functional crossings keep the
# same bound as in functional mode.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Same bound from the fabric side.
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# An asynchronous capture has no hold relation to the launching clock.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# Same for the fabric side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
