source constraints/pme_slice_func.sdc

# a port name with a typo, which matches nothing
set_input_delay -clock clk -max 500 [get_ports cap_vaild]
