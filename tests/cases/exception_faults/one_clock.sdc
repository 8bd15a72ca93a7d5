source constraints/lugworm_func.sdc

# Two cycles for the fit's sample register, a data path within core_clk.
set_multicycle_path 2 -setup -to [get_pins u_fit*sample*/D]
