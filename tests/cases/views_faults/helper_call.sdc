
# A port budget left as a call to the sign-off helper, as the project's own constraints write it.
set_input_delay {*}[at_mean_arrival core_clk] -max 3.3 [get_ports s_pix_tvalid]
