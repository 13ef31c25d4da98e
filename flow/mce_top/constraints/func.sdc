# mce_top, functional mode (ps, fF)

# Engine clock
set core_period 909
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
set fabric_period 2500
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test inputs
# scan_mode is a static test-mode select that never toggles within a pattern,
# so functional timing holds it at 0 in the flow as well.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is 0 in function, as the SoC's test controller holds it. Sign-off
# holds it there in this mode and times its setup and hold at every SE pin of
# the scan flops and clock gates in the shift mode, where it switches against
# the 10 ns shift clocks.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {![info exists ::env(ABSTRACT_VIEW)]} {
  # The flow leaves scan_en free, so that its hold repair also sees the shift
  # paths at the SI pins. Its setup against this mode's clocks is no
  # requirement, since it switches only at the shift clock.
  set_false_path -setup -from [get_ports scan_en]
}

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

# Beamformer input
set beamformer_in [get_ports {bf_valid bf_data[*] bf_tile[*] bf_angle[*] bf_last_angle}]
set_input_delay {*}$core -max 360 $beamformer_in
set_input_delay {*}$core -min 0 $beamformer_in
set_output_delay {*}$core -max 360 [get_ports bf_ready]
set_output_delay {*}$core -min 0 [get_ports bf_ready]

# Output stream
set stream_out [get_ports {out_valid out_data[*] out_tile[*] out_last}]
set_input_delay {*}$core -max 360 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 360 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Pass-through
set pass_in [get_ports {pt_in_valid pt_in_data[*]}]
set pass_out [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$core -max 450 $pass_in
set_input_delay {*}$core -min 0 $pass_in
set_output_delay {*}$core -max 410 $pass_out
set_output_delay {*}$core -min 0 $pass_out

# AHB-Lite
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fabric -max 1100 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1100 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports
# They keep the shift budget's share of the cycle (20%) in this mode too, so
# that the flow buffers them like the other ports. Chain 11 is on hclk.
set core_test [expr {0.2 * $core_period}]
set fabric_test [expr {0.2 * $fabric_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max $core_test $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_test $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $fabric_test [get_ports scan_in[11]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[11]]
set_output_delay {*}$fabric -max $fabric_test [get_ports scan_out[11]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[11]]

# Test controls
# In the flow the hold repair takes scan_en's arrival from this budget. They
# are timed against clk_core only, since their few hclk loads would otherwise
# count an hclk input delay against the crossing bound below.
set controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $core_test $controls
set_input_delay {*}$core -min 0 $controls

# Resets
# rst_core_n asserts asynchronously and is released through its reset
# synchronizer at any time, so it gets a bound instead of an input delay.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer's asynchronous clear has no hold relation to the pin.
set_false_path -hold -from [get_ports rst_core_n]
# hresetn asserts asynchronously and is released synchronously to hclk, as
# AHB-Lite has it, so its release is an hclk input with the bus's budget.
set_input_delay {*}$fabric -max 1100 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Clock domain crossings
# clk_core and hclk are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held still by the request/acknowledge handshake, so each
# path only needs a bound well inside one cycle of either clock.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Same bound from the fabric side.
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# An asynchronous capture has no hold relation to the launching clock.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# Same for the fabric side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
