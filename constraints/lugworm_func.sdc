set core_period 8.333
set bus_period 16.666
set constraints [file dirname [info script]]
source $constraints/lugworm_clocks.sdc
source $constraints/lugworm_reset_arcs.sdc

# MODE
# The TAP is out of SCAN_MODE, so the port resets reach only their synchronizers and no clock gate is forced on.
set_case_analysis 0 [get_pins u_test*u_test_mode_buffer/X]

# The tester is absent in mission mode and the board ties scan_en low.
set_case_analysis 0 [get_ports scan_en]

# BIST is idle, so every macro is driven from its functional port.
set_case_analysis 0 [get_pins *u_macro/A_BIST_EN]

source $constraints/lugworm_ports.sdc
