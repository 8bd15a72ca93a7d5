set ::clock_procs_dir [file dirname [file normalize [info script]]]

# The arrival of a rising clock edge at a pin at the slow corner, midway between early and late, in ns.
proc clock_slow_arrival {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) .*\(clock prop\)} [$path tag] -> corner] && $corner in {slow default}} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}

# Paths are only listed once the timer has searched the whole graph. The clock script measures on placement
# estimates, the global-route stage on its routes and the routed stage on the extraction it has read, where
# nothing is estimated again.
set ::clock_parasitics -placement

# On routes, each change to the clock nets is routed at once, because the route estimate refuses nets that an
# open incremental route has not reached yet (EST-0104).
proc clock_change_begin {} {
  if {$::clock_parasitics eq "-global_routing"} {
    global_route -start_incremental
  }
}

proc clock_change_end {} {
  if {$::clock_parasitics eq "-global_routing"} {
    global_route -end_incremental
  }
}

proc clock_mean_arrival {pins} {
  if {$::clock_parasitics ne "none"} {
    estimate_parasitics $::clock_parasitics
  }
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_slow_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_register_mean {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getMTerm] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return [clock_mean_arrival $pins]
}

proc clock_driver_location {net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set odb_net [$block findNet [get_full_name $net]]
  foreach bterm [$odb_net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {[$box xMax] / double($units) + 10.0}] [expr {[$box yMin] / double($units)}]]
  }
  foreach iterm [$odb_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
  }
}

# Inserts cells between a net's driver and the given loads until the measure reaches the target. A sg13g2_buf_8
# next to the driver takes the loads first, so that the delay cells ahead of it drive only each other. The step
# sizes are each cell's delay at the slow corner when it drives the next cell of the chain.
proc clock_add_delay {net loads target measure name} {
  set steps {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd2_1 0.27 sg13g2_dlygate4sd1_1 0.19 sg13g2_buf_2 0.09}
  set location [clock_driver_location $net]
  set before [{*}$measure]
  set count 0
  set remaining [expr {$target - $before}]
  while {$remaining > 0.045 && $count < 30} {
    set cell sg13g2_buf_8
    if {$count > 0} {
      set cell sg13g2_buf_2
      foreach {candidate step} $steps {
        if {$step <= $remaining + 0.045} {
          set cell $candidate
          break
        }
      }
    }
    clock_change_begin
    set inserted [insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $loads \
      -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net]
    clock_change_end
    set loads [get_pins [get_full_name $inserted]/A]
    incr count
    set remaining [expr {$target - [{*}$measure]}]
  }
  puts [format "Clock %s: %.3f ns before, %.3f ns after %d cells, target %.3f ns" $name $before \
    [expr {$target - $remaining}] $count $target]
}

# BALANCE ON ROUTES
# The tree is balanced on placement estimates. Once the clock nets are routed, each clock's mean arrival at its
# registers is measured on the routes, or on the extraction after detailed routing, and brought to the insertion
# delay by more delay at its root, since the two clocks are timed as synchronous and the port budgets count from
# these means. The macro branch then follows core_clk, its planned 1.0 ns ahead. Delay can only be added, so a
# clock that comes out late sets the target for the other.
proc clock_balance {parasitics} {
  set ::clock_parasitics $parasitics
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
    error "clock_balance: expected one core_clk root buffer, found [llength $roots]"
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
  # global_connect stays out of this step: the supply pins it joins leave the route estimate inconsistent
  # (EST-0104) for the repair that follows, and the finish stage connects them.
  clock_change_begin
  detailed_placement
  clock_change_end

  # The port budgets follow the new means.
  set ::clock_tree_built 1
  source $::clock_procs_dir/../constraints/lugworm_flow.sdc
  set_propagated_clock [all_clocks]
  foreach {clock measure} [list core_clk {clock_register_mean core_clk} core_clk_macros \
    [list clock_mean_arrival $macro_pins] bus_clk {clock_register_mean bus_clk}] {
    puts [format "Clock %s: %.3f ns balanced" $clock [{*}$measure]]
  }
}
