source constraints/lugworm_func.sdc

# Two cycles through the fit's sample register, named beside a reset pin, a data path within core_clk.
set_multicycle_path 2 -setup -through [get_pins {u_fit*sample*/RESET_B u_fit*sample*/D}]
