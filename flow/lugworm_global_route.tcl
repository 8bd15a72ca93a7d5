set ::flow_dir [file dirname [file normalize [info script]]]
source $::flow_dir/lugworm_clock_procs.tcl

# LAYER ADJUSTMENTS
# Metal2 holds most pin access and crowding it slows detailed routing, so global routing keeps it mostly free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# CLOCK BALANCE ON ROUTES
# The tree was balanced on placement estimates. Once the clock nets are routed, each clock's mean arrival at its
# registers is measured on the routes and brought to the insertion delay by more delay at its root, since
# the two clocks are timed as synchronous and the port budgets count from these means. The macro branch then
# follows core_clk, its planned 1.0 ns ahead. Delay can only be added, so a clock that comes out late sets the
# target for the other.
proc clock_balance_on_routes {} {
  set ::clock_parasitics -global_routing
  set block [ord::get_db_block]
  set insertion 3.0
  set macro_advance 1.0
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [get_pins [$inst getName]/A_CLK]
    }
  }

  # insert_buffer numbered the root buffer's name.
  set roots {}
  foreach inst [$block getInsts] {
    if {[regexp {^core_clk_root\d*$} [$inst getName]]} {
      lappend roots [$inst getName]
    }
  }
  if {[llength $roots] != 1} {
    error "clock_balance_on_routes: expected one core_clk root buffer, found [llength $roots]"
  }
  set register_loads [get_pins [lindex $roots 0]/A]
  set macro_loads [get_pins core_clk_macro_root/A]
  set bus_port_net [get_nets [[[$block findBTerm bus_clk] getNet] getName]]
  set bus_loads [get_pins -of_objects $bus_port_net -filter "direction == input"]

  puts [format "Clock means on routes: core_clk %.3f ns, bus_clk %.3f ns, macros %.3f ns" \
    [clock_register_mean core_clk] [clock_register_mean bus_clk] [clock_mean_arrival $macro_pins]]

  set target [tcl::mathfunc::max $insertion [clock_register_mean core_clk] [clock_register_mean bus_clk]]
  clock_add_delay [get_nets -of_objects $register_loads] $register_loads $target {clock_register_mean core_clk} \
    core_clk_routed
  clock_add_delay $bus_port_net $bus_loads $target {clock_register_mean bus_clk} bus_clk_routed

  set macro_target [expr {[clock_register_mean core_clk] - $macro_advance}]
  clock_add_delay [get_nets -of_objects $macro_loads] $macro_loads $macro_target [list clock_mean_arrival $macro_pins] \
    core_clk_macros_routed
  # global_connect stays out of this stage: the supply pins it joins leave the route estimate inconsistent
  # (EST-0104) for the repair that follows, and the finish stage connects them.
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  # The port budgets follow the new means.
  set ::clock_tree_built 1
  source $::flow_dir/../constraints/lugworm_flow.sdc
  set_propagated_clock [all_clocks]
  foreach {clock measure} [list core_clk {clock_register_mean core_clk} core_clk_macros \
    [list clock_mean_arrival $macro_pins] bus_clk {clock_register_mean bus_clk}] {
    puts [format "Clock %s: %.3f ns on routes" $clock [{*}$measure]]
  }
}

# REPAIR LIMIT
# Setup repair after global routing stalled for 25 minutes on its last 0.05 ns in an earlier run. The flow's
# helper takes no limit, so it is redefined here with one, and what is left goes to the ECO on the routed database.
# The flow calls the helper once, after the first global route, which is where the clocks are balanced again.
proc ::repair_timing_helper {args} {
  clock_balance_on_routes
  estimate_parasitics -global_routing
  set options {}
  append_env_var options SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var options HOLD_SLACK_MARGIN -hold_margin 1
  append_env_var options TNS_END_PERCENT -repair_tns 1
  append_env_var options SKIP_LAST_GASP -skip_last_gasp 0
  log_cmd repair_timing {*}$options {*}$args -max_iterations 1500 -verbose
}
