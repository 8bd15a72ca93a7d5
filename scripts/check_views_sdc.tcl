set views $::env(VIEWS)
set sdc $::env(VIEWS_SDC)

# NO HELPER
# Integration has no sign-off installation, so this session defines no port budget helper and refuses to source
# any file. A hand-off SDC that still calls one fails here.
rename source check_views_source
proc source {args} {
  error "the constraints source $args"
}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    error "$command is defined in the check session"
  }
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $views/lugworm.v
link_design lugworm

read_sdc $sdc
puts "Read [file tail $sdc]: [llength [all_clocks]] clocks"
