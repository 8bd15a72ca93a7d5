set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/lugworm/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/lugworm/views/lugworm_slow.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/lugworm_func.sdc"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# PATHS THROUGH THE RESET ARCS
# One report for each launching reset and capturing clock or set of ports, at the slow corner in func. A group
# that finds no path fails, since every group below has paths in this design, and so does an SDC that leaves the
# arcs untimed. So does a negative slack.
if {![info exists reset_pins] || ![info exists flop_outputs] || ![info exists mission_outputs]} {
  puts "FAIL $sdc does not read lugworm_reset_arcs.sdc"
  exit 1
}
set core_reset [get_cells u_core_reset*reset_out_n*]
set bus_reset [get_cells u_bus_reset*reset_out_n*]
set failures 0
foreach {title from to} [list \
    "core reset into core_clk registers, two periods" $core_reset [all_registers -clock core_clk] \
    "core reset into mission outputs, one period" $core_reset $mission_outputs \
    "core reset into bus_clk" $core_reset [get_clocks bus_clk] \
    "core reset into tck" $core_reset [get_clocks tck] \
    "bus reset into bus_clk registers, two periods" $bus_reset [all_registers -clock bus_clk] \
    "bus reset into mission outputs, one period" $bus_reset $mission_outputs \
    "bus reset into core_clk" $bus_reset [get_clocks core_clk]] {
  set paths [find_timing_paths -from $from -through $reset_pins -through $flop_outputs -to $to \
    -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL $title: no path found"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-48s worst slack %8.3f ns at %s" $title $slack [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    puts "FAIL $title: negative slack"
    incr failures
  }
}

# STREAM READIES
# The readies' reset paths run from reset_out_n through the ports_closed gate as data, in one period with the
# port budgets. The paths through the reset arcs behind the gate are false.
set paths [find_timing_paths -from $core_reset -to [get_ports {s_pix_tready s_ref_tready}] \
  -path_delay max -group_path_count 2 -endpoint_path_count 1]
if {[llength $paths] != 2} {
  puts "FAIL ports_closed: [llength $paths] of 2 readies reached"
  incr failures
}
foreach path $paths {
  set slack [get_property $path slack]
  puts [format "%-48s worst slack %8.3f ns at %s" "core reset gate into the stream readies" $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    puts "FAIL ports_closed: negative slack"
    incr failures
  }
}
exit [expr {$failures > 0}]
