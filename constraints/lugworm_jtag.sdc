set core_period 8.333
set bus_period 16.666
set constraints [file dirname [info script]]
source $constraints/lugworm_clocks.sdc

# MODE
# No TAP output is held, so test_mode and the BIST start are timed as they change. scan_en is held low because
# it changes only in shift, which the shift mode times at the tester's rate.
set_case_analysis 0 [get_ports scan_en]

# RESET ARCS
# This mode leaves the reset arcs untimed and does not read lugworm_reset_arcs.sdc. test_mode switches the internal
# resets between port and synchronizer only while both port resets are held, so both sides of the switch are low
# and a change clears no flop. Timed through the reset arcs, the change would start paths far over the tck bounds
# into every register. The func, bist and capture modes time the reset arcs of both domains.

source $constraints/lugworm_ports.sdc
