# Functional mode

# clk_core
create_clock -name clk_core -period 8.474 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_axi is divided from clk_core outside the block with coincident rising edges, so
# paths between the two are timed as synchronous.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]
set_clock_uncertainty -setup 0.5 [get_clocks clk_axi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_axi]

# The two pins are aligned only to the chip's stated pin skew of 300 ps, so hold between
# them carries that skew in both directions. Setup takes the larger of their own figures.
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -hold 0.30
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -hold 0.30
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -setup 0.5
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -setup 0.5

# clk_cap
create_clock -name clk_cap -period 10.0 [get_ports clk_cap]
set_clock_uncertainty -setup 0.3 [get_clocks clk_cap]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cap]

# Test controls
# Hold shift enable and test mode low in function. The flow reads this file with
# scan_free set, so that repair also buffers the enable and the shift paths get hold repair.
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set capture_inputs [get_ports {cap_valid cap_data[*]}]
set coefficient_outputs [get_ports {coef_valid coef_data[*]}]
set register_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Capture link
set_input_delay {*}[at_mean_arrival clk_cap] -max 6.5 $capture_inputs
set_input_delay {*}[at_mean_arrival clk_cap] -min 0.0 $capture_inputs
set_output_delay {*}[at_mean_arrival clk_cap] -max 6.5 [get_ports cap_credit]
set_output_delay {*}[at_mean_arrival clk_cap] -min 0.0 [get_ports cap_credit]

# Coefficient port
set_input_delay {*}[at_mean_arrival clk_core] -max 3.8 [get_ports coef_ready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports coef_ready]
set_output_delay {*}[at_mean_arrival clk_core] -max 3.8 $coefficient_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $coefficient_outputs

# Register port and interrupt
set_input_delay {*}[at_mean_arrival clk_axi] -max 8.5 $register_inputs
set_input_delay {*}[at_mean_arrival clk_axi] -min 0.0 $register_inputs
set_output_delay {*}[at_mean_arrival clk_axi] -max 8.5 $register_outputs
set_output_delay {*}[at_mean_arrival clk_axi] -min 0.0 $register_outputs

# Scan ports
# Scan data carries nothing in function. Each chain's ports keep a quarter of the
# functional core period on the clock of their domain, so that no endpoint goes
# unconstrained. They are timed properly in the shift mode.
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}[at_mean_arrival clk_cap] -max 2.0 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival clk_cap] -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival clk_axi] -max 2.0 [get_ports {scan_in[1]}]
set_input_delay {*}[at_mean_arrival clk_axi] -min 0.0 [get_ports {scan_in[1]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 2.0 $core_scan_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk_cap] -max 2.0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_cap] -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_axi] -max 2.0 [get_ports {scan_out[1]}]
set_output_delay {*}[at_mean_arrival clk_axi] -min 0.0 [get_ports {scan_out[1]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 2.0 $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_out

# Crossings between clk_core and clk_cap
# The two clocks are asynchronous and every path between them ends on the first stage of
# a two-flop synchronizer. Each is bounded to one period of its destination clock, so that
# a level reaches the synchronizer within a cycle, and has no hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_core] -to [get_clocks clk_cap]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cap]
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk_cap] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cap] -to [get_clocks clk_core]

# Asynchronous resets
# The reset pins have no timing relation to any clock. rst_core_n and rst_axi_n are sampled
# by reset synchronizers and rst_cap_n clears its synchronizer directly. Each is bounded to
# one period of its domain's clock and has no hold or removal check.
set_max_delay -ignore_clock_latency 8.474 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 16.948 -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports rst_axi_n]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_cap_n]
set_false_path -hold -from [get_ports rst_cap_n]
