# RESET ARCS
# OpenSTA times no path through a flop's asynchronous reset to its output unless this is set. Each internal reset
# asserts on its own clock edge, so a register that it clears starts a timed path, into the other domain among
# others (specification, Resets).
set ::sta_preset_clear_arcs_enabled 1
set reset_pins [get_pins -hierarchical */RESET_B]
set flop_outputs [get_pins -hierarchical */Q]

# Within one domain these paths get two periods. reset_sync delays its port by two edges and nothing else, so the
# internal reset stays low for as many edges as the port, at least four (specification, Resets). A register that
# takes a cleared value late takes it again at the next edge, and the ports settle by the second edge after the
# internal reset falls (interface, Resets at the ports).
set_multicycle_path 2 -setup -from [get_cells u_core_reset*reset_out_n*] -through $reset_pins -through $flop_outputs -to [get_clocks core_clk]

# Hold of the core_clk reset paths stays on the launch edge.
set_multicycle_path 1 -hold -from [get_cells u_core_reset*reset_out_n*] -through $reset_pins -through $flop_outputs -to [get_clocks core_clk]

# The bus_clk reset paths get two periods for the same reason.
set_multicycle_path 2 -setup -from [get_cells u_bus_reset*reset_out_n*] -through $reset_pins -through $flop_outputs -to [get_clocks bus_clk]

# Hold of the bus_clk reset paths stays on the launch edge.
set_multicycle_path 1 -hold -from [get_cells u_bus_reset*reset_out_n*] -through $reset_pins -through $flop_outputs -to [get_clocks bus_clk]

# A port reset that clears a flop directly, as jtag_trst_n does and the other two do in test mode, changes the
# flop's output at no clock edge, so nothing that follows can be timed. The ports' own bounds to the reset pins
# stay, and a pattern changes these resets only with the clocks stopped or midway between two shift edges (test
# engineering notes, Entering and leaving scan).
set_false_path -from [get_ports {core_rst_n bus_rst_n jtag_trst_n}] -through $flop_outputs
