set core_period 8.333
set bus_period 16.666
set constraints [file dirname [info script]]
source $constraints/lugworm_clocks.sdc
source $constraints/lugworm_reset_arcs.sdc

# MODE
# BIST runs in mission mode with the TAP out of SCAN_MODE.
set_case_analysis 0 [get_pins u_test*u_test_mode_buffer/X]

# While the March runs, every macro is driven from its BIST port.
set_case_analysis 1 [get_pins *u_macro/A_BIST_EN]

source $constraints/lugworm_ports.sdc
