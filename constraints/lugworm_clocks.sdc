# CORE AND BUS CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]

# bus_clk comes from the same source as core_clk and every bus edge is a core edge, so the two are timed as
# synchronous clocks with no exception between them.
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]

# TEST CLOCK
create_clock -name tck -period 40.0 [get_ports jtag_tck]

# UNCERTAINTY
# Setup uncertainty is 3% of each period, rounded up to 10 ps so that 8.333 ns gives 0.25 ns.
foreach clock {core_clk bus_clk tck} {
  set period [get_property [get_clocks $clock] period]
  set_clock_uncertainty -setup [expr {ceil(3.0 * $period) / 100.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TCK CROSSINGS
# The BIST start request enters the core through a two-flop synchronizer, and test_mode, which changes only while
# both port resets are held, reaches the core resets and through them the clock gates' test enables, which are
# open in reset, and the reference record's clear. tck has no fixed phase to core_clk, so the path is bounded to one core_clk period and hold is not
# checked.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks tck] -to [get_clocks core_clk]

# Hold of the tck to core_clk crossing has no meaning between clocks without a fixed phase.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# The BIST status enters tck with done and running through two-flop synchronizers. Fail and cycle bits load a tck
# copy while the synchronized done is low, and the copy holds from its rise. The TAP shows the copy only once two
# later samples still find done set, so a clear by a core reset or a start never reaches it. The path is bounded
# to one core_clk period, so the bits have settled at the copy's last load, a tck period after done was sampled.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks tck]

# Hold of the core_clk to tck crossing has no meaning between clocks without a fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# test_mode reaches the bus reset. It changes only while both port resets are held, and is bounded to one core_clk
# period like the other crossings.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks tck] -to [get_clocks bus_clk]

# Hold of the tck to bus_clk crossing has no meaning between clocks without a fixed phase.
set_false_path -hold -from [get_clocks tck] -to [get_clocks bus_clk]
