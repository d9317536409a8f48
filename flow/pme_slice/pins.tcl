set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set middle [expr {$die_width / 2}]

# clock
# clk sits exactly in the middle of the south edge, where the top's trunk taps every slice at the
# same offset.
place_pin -pin_name clk -layer M5 -location [list [expr {round($middle / 0.048) * 0.048 + 0.012}] 0] \
  -pin_size {0.024 0.5} -force_to_die_boundary

# west half
set west [format "bottom:%.3f-%.3f" 2.0 [expr {$middle - 2.0}]]
set_io_pin_constraint -region $west -pin_names {rst_n scan_en test_mode scan_in[*]}
set_io_pin_constraint -region $west -pin_names {cap_valid cap_data[*]}
set_io_pin_constraint -region $west -pin_names {job_valid job_data[*] job_ready}

# east half
set east [format "bottom:%.3f-%.3f" [expr {$middle + 2.0}] [expr {$die_width - 2.0}]]
set_io_pin_constraint -region $east -pin_names {lag_valid lag_ready lag_data[*] scan_out[*]}
