set core_period 8.333
set bus_period 16.666

# ORFS reads a copy of this file from its results folder, so the common files are found beside SDC_FILE while it
# is set, and beside this file when a later step sources it again.
if {[info exists ::env(SDC_FILE)]} {
  set constraints [file dirname $::env(SDC_FILE)]
} else {
  set constraints [file dirname [info script]]
}
source $constraints/lugworm_clocks.sdc

# MODE
# Placement and repair see every mode at once: test_mode and scan_en are left free, so shift paths get hold repair.

# The reset arcs are timed only in the routed stage (lugworm_reset_arcs.sdc). Their exceptions name flop pins, which
# the flow deletes when it swaps or resizes a flop, and write_sdc then writes them with empty lists.

source $constraints/lugworm_ports.sdc

# SCAN ENABLE
# Sign-off times scan_en only in the shift mode, at the tester's 40 ns, and the other modes hold it. The flow
# gives its paths four periods of the capturing clock to match, because at one period the enable's tree across
# the block set the worst slack (-4.85 ns on clock gates' SCE after the clock tree) and held up repair for every
# other path. Both multipliers count capture edges, so that hold stays on the launch edge for bus_clk flops too.
set_multicycle_path 4 -setup -end -from [get_ports scan_en]
set_multicycle_path 3 -hold -end -from [get_ports scan_en]
