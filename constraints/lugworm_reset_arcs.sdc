# RESET ARCS
# OpenSTA times no path through a flop's asynchronous reset to its output unless this is set. Each internal reset
# asserts on its own clock edge, so a register that it clears starts a timed path, into the other domain among
# others (specification, Resets).
set ::sta_preset_clear_arcs_enabled 1
set reset_pins [get_pins -hierarchical */RESET_B]
set flop_outputs [get_pins -hierarchical */Q]

# Within one domain the paths into registers get two periods. reset_sync delays its port by two edges and nothing
# else, so the internal reset stays low for as many edges as the port, at least four (specification, Resets). A
# register that takes a cleared value late takes it again at the next edge.
set_multicycle_path 2 -setup -from [get_cells u_core_reset*reset_out_n*] -through $reset_pins -through $flop_outputs -to [get_clocks core_clk]

# Hold of the core_clk reset paths stays on the launch edge.
set_multicycle_path 1 -hold -from [get_cells u_core_reset*reset_out_n*] -through $reset_pins -through $flop_outputs -to [get_clocks core_clk]

# The stream and AXI4-Lite outputs get one period, with their port budgets, so that they take and send nothing
# from the first edge at which the internal reset is asserted (interface, Resets at the ports). scan_out keeps
# two periods. It carries the chains' last flops, which nothing samples in mission, and the tester holds both
# port resets through scan.
set mission_outputs [get_ports {s_pix_* s_ref_* m_cor_* s_axil_*} -filter "direction == output"]
set_multicycle_path 1 -setup -from [get_cells u_core_reset*reset_out_n*] -through $reset_pins -through $flop_outputs -to $mission_outputs

# s_pix_tready and s_ref_tready end in a gate with u_core_reset's ports_closed, the inverse of reset_out_n, which
# rises on the edge at which reset_out_n falls. From that edge the gate holds both readies low whatever the reset
# arcs behind it do, and a reset arc changes nothing when the reset is released, so the readies sampled at an
# edge never depend on a path through a reset arc. The path from reset_out_n through the gate is timed.
set_false_path -setup -from [get_cells u_core_reset*reset_out_n*] -through $reset_pins -through $flop_outputs -to [get_ports {s_pix_tready s_ref_tready}]

# The bus_clk reset paths get two periods for the same reason.
set_multicycle_path 2 -setup -from [get_cells u_bus_reset*reset_out_n*] -through $reset_pins -through $flop_outputs -to [get_clocks bus_clk]

# Hold of the bus_clk reset paths stays on the launch edge.
set_multicycle_path 1 -hold -from [get_cells u_bus_reset*reset_out_n*] -through $reset_pins -through $flop_outputs -to [get_clocks bus_clk]

# The AXI4-Lite and stream outputs get one period here too.
set_multicycle_path 1 -setup -from [get_cells u_bus_reset*reset_out_n*] -through $reset_pins -through $flop_outputs -to $mission_outputs

# A port reset that clears a flop directly, as jtag_trst_n does and the other two do in test mode, changes the
# flop's output at no clock edge, so nothing that follows can be timed. The ports' own bounds to the reset pins
# stay, and a pattern changes these resets only with the clocks stopped or midway between two shift edges (test
# engineering notes, Entering and leaving scan).
set_false_path -from [get_ports {core_rst_n bus_rst_n jtag_trst_n}] -through $flop_outputs
