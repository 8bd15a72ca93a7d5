source [file dirname [file normalize [info script]]]/lugworm_clock_procs.tcl

# LAYER ADJUSTMENTS
# Metal2 holds most pin access and crowding it slows detailed routing, so global routing keeps it mostly free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# REPAIR LIMIT
# Setup repair after global routing stalled for 25 minutes on its last 0.05 ns in an earlier run. The flow's
# helper takes no limit, so it is redefined here with one, and what is left goes to the repair after detailed
# routing.
# The flow calls the helper once, after the first global route, which is where the clocks are balanced again.
proc ::repair_timing_helper {args} {
  clock_balance -global_routing
  estimate_parasitics -global_routing
  set options {}
  append_env_var options SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var options HOLD_SLACK_MARGIN -hold_margin 1
  append_env_var options TNS_END_PERCENT -repair_tns 1
  append_env_var options SKIP_LAST_GASP -skip_last_gasp 0
  log_cmd repair_timing {*}$options {*}$args -max_iterations 1500 -verbose
}
