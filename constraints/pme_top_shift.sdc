set_units -time ps -capacitance fF

# clk
set shift_period 5000
create_clock -name clk -period $shift_period [get_ports clk]

# aclk
# both clocks shift at the same rate from one tester source, with aligned edges
create_clock -name aclk -period $shift_period [get_ports aclk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the two clock ports may arrive up to 20 ps apart at integration, so that offset is added to the
# uncertainty of every path between clk and aclk
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 50 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 28 -from [get_clocks aclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# sign-off holds the scan enable and test mode high in this mode, while the flow leaves them free
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival aclk]

# scan chains
# chain 9 holds the aclk flops, so its ports go with aclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max 1000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 1000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$bus_clock -max 1000 [get_ports {scan_in[9]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$bus_clock -max 1000 [get_ports {scan_out[9]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[9]}]
set_input_delay {*}$core_clock -max 1000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]

# demodulator ingress
set ingress [get_ports {ing_iq[*] ing_valid[*] ing_sym_start[*] ing_re_index[*] ing_slot[*] ing_gap[*]}]
set_input_delay {*}$core_clock -max 410 $ingress
set_input_delay {*}$core_clock -min 0 $ingress

# report egress
set_output_delay {*}$core_clock -max 510 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {rpt_data[*] rpt_valid}]
set_input_delay {*}$core_clock -max 510 [get_ports rpt_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rpt_ready]

# axi4-lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$bus_clock -max 915 $axi_inputs
set_input_delay {*}$bus_clock -min 0 $axi_inputs
set_output_delay {*}$bus_clock -max 915 $axi_outputs
set_output_delay {*}$bus_clock -min 0 $axi_outputs

# resets
# rst_n asserts asynchronously and only clears the reset synchronizers in the west strip, so it is bounded
# by a maximum delay from its port in place of a clocked budget, and has no hold check
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# aresetn likewise clears only the synchronizers at the north-west corner, so it takes the same bound
set_max_delay 500 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
