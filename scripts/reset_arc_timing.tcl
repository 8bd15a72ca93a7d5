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
# One report for each launching reset and capturing clock, at the slow corner in func. A group that finds no
# path fails, since every pair below has paths in this design, and so does an SDC that leaves the arcs untimed.
if {![info exists reset_pins] || ![info exists flop_outputs]} {
  puts "FAIL $sdc does not read lugworm_reset_arcs.sdc"
  exit 1
}
set failures 0
foreach {title from to} [list \
    "core reset into core_clk, two periods" [get_cells u_core_reset*reset_out_n*] [get_clocks core_clk] \
    "core reset into bus_clk" [get_cells u_core_reset*reset_out_n*] [get_clocks bus_clk] \
    "core reset into tck" [get_cells u_core_reset*reset_out_n*] [get_clocks tck] \
    "bus reset into bus_clk, two periods" [get_cells u_bus_reset*reset_out_n*] [get_clocks bus_clk] \
    "bus reset into core_clk" [get_cells u_bus_reset*reset_out_n*] [get_clocks core_clk]] {
  set paths [find_timing_paths -from $from -through $reset_pins -through $flop_outputs -to $to \
    -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL $title: no path found"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-40s worst slack %8.3f ns at %s" $title [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
exit [expr {$failures > 0}]
