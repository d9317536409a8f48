create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
  # sign-off holds scan_en and test_mode high, which selects the scan inputs and opens every
  # clock gate. The flow leaves them free and times shift within the functional constraints.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
# the timing views are written without port drivers, because the top drives these pins with its own
# tree and stations and write_timing_model would count the driver into every arc.
if {![info exists ::env(PME_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram has a typical view only, so its arcs take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
set inputs [get_ports {rst_n cap_data[*] cap_valid job_data[*] job_valid lag_ready scan_en test_mode}]
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1000 [get_ports {job_ready lag_data[*] lag_valid}]
set_output_delay {*}$outside -min 0 [get_ports {job_ready lag_data[*] lag_valid}]
