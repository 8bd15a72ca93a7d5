set core_period 40.0
set bus_period 40.0
set constraints [file dirname [info script]]
source $constraints/lugworm_clocks.sdc
source $constraints/lugworm_reset_arcs.sdc

# MODE
# The TAP holds SCAN_MODE for the whole test, so the port resets reach the flops and scan_en is let through.
# scan_en is left free, so both shift and capture paths are timed at the tester's 40 ns.
set_case_analysis 1 [get_pins u_test*u_test_mode_buffer/X]

source $constraints/lugworm_ports.sdc
