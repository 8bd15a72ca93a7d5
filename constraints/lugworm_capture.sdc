set core_period 8.333
set bus_period 16.666
set constraints [file dirname [info script]]
source $constraints/lugworm_clocks.sdc
source $constraints/lugworm_reset_arcs.sdc

# MODE
# The TAP holds SCAN_MODE for the whole test, so the port resets reach the flops directly.
set_case_analysis 1 [get_pins u_test*u_test_mode_buffer/X]

# Capture pulses come with scan_en low, and the shift mode times scan_en at the tester's rate.
set_case_analysis 0 [get_ports scan_en]

source $constraints/lugworm_ports.sdc
