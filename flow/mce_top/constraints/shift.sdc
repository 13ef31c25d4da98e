# mce_top, scan shift mode (ps, fF)

# Shift clocks
# The tester drives clk_core and hclk with one 100 MHz waveform, so the two
# shift clocks have a fixed phase (the sign-off configuration relates them).
# Each pin keeps a clock of its own, since its tree has its own latency: the
# port budgets count from each tree's mean arrival. No scan chain runs from
# one clock's registers to the other's (chains 0 to 10 are clk_core's, chain
# 11 is hclk's).
set period 10000
create_clock -name shift_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 75 [get_clocks shift_core]
set_clock_uncertainty -hold 8 [get_clocks shift_core]
create_clock -name shift_hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks shift_hclk]
set_clock_uncertainty -hold 8 [get_clocks shift_hclk]

# Test inputs
# Shift and capture at the shift clocks: scan_en switches between them, so
# it is a timed input below, and every SE pin of the scan flops and clock
# gates has its setup and hold checked against its own domain's shift clock.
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
set core [at_mean_arrival shift_core]
set fabric [at_mean_arrival shift_hclk]
set budget 2000

# Engine ports
# With scan_mode high the resets are plain data from the tester.
set core_in [get_ports {bf_valid bf_data[*] bf_tile[*] bf_angle[*] bf_last_angle out_ready pt_in_valid pt_in_data[*] rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_mode}]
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

# Scan enable
# The tester launches scan_en with the one waveform of both shift clocks, so
# it has the shift budget against each tree: every SE pin is timed, setup and
# hold, against the shift clock of its own domain (and for setup against the
# other one's as well).
set_input_delay {*}$core -max $budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# Between the two trees
# Setup between the shift clocks is timed over the full shift cycle. Hold is
# not: the hclk tree reaches its registers several hundred picoseconds before
# the clk_core tree, and a path from one to the other is either a functional
# crossing into a two-flop synchronizer or a handshake-held register, whose
# capture pulses one clock pin at a time (the integration notes, Scan), or
# scan_en reaching an SE pin, whose hold is timed against its own domain's
# launch above.
set_false_path -hold -from [get_clocks shift_hclk] -to [get_clocks shift_core]
# Same from the engine's tree to the fabric's.
set_false_path -hold -from [get_clocks shift_core] -to [get_clocks shift_hclk]
