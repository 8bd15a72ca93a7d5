proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc scan_clock_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv|dlygate|dlygate4sd\d)_} $master] && [$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc scan_add_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Tells whether a flop's D comes straight from a macro output.
proc scan_macro_fed {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Orders one set of flops by a serpentine over bands along the long axis.
proc scan_serpentine {flops location along across band} {
  set rows [dict create]
  foreach flop $flops {
    set point [dict get $location $flop]
    dict lappend rows [expr {int([lindex $point $across] / $band)}] $flop
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members {}
    foreach flop [dict get $rows $row] {
      lappend members [list [lindex [dict get $location $flop] $along] $flop]
    }
    set members [lsort -real -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    foreach member $members {
      lappend order [lindex $member 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

set block [ord::get_db_block]

# FLOPS AND THEIR CLOCKS
set flops {}
set location [dict create]
set clock [dict create]
set register [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops $inst
  dict set location $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set clock $inst [scan_clock_source [[$inst findITerm CLK] getNet]]
  dict set register $inst [[[$inst findITerm Q] getNet] getName]
}

# FLOPS KEPT OFF THE CHAINS
# The TAP holds the mode and the synchronizers' first stages must see only their foreign input, so these flops
# keep their functional path in shift.
set chain_clocks {core_clk bus_clk}
set excluded [dict create]
foreach flop $flops {
  set name [dict get $register $flop]
  if {[dict get $clock $flop] eq ""} {
    dict set excluded $flop "clock not traced"
  } elseif {[lsearch -exact $chain_clocks [dict get $clock $flop]] < 0} {
    dict set excluded $flop "clock [dict get $clock $flop]"
  } elseif {[regexp {^(u_tap|u_core_reset|u_bus_reset|u_tap_reset)\.} $name]} {
    dict set excluded $flop "test access and reset"
  }
}

set synchronizers {}
foreach flop $flops {
  set name [dict get $register $flop]
  if {![regexp {^(.*)\.first_stage} $name -> prefix]} {
    continue
  }
  lappend synchronizers $prefix
  dict set excluded $flop synchronizer
  foreach load [[$flop findITerm Q] getNet] {
    foreach iterm [$load getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
        dict set excluded [$iterm getInst] synchronizer
      }
    }
  }
}
foreach flop $flops {
  foreach prefix $synchronizers {
    if {[string first "$prefix." [dict get $register $flop]] == 0} {
      dict set excluded $flop synchronizer
    }
  }
}

set enable_gate [$block findInst u_test.u_scan_enable_gate]
set pending [list [[$enable_gate findITerm B] getNet]]
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  set driver [scan_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    dict set excluded $inst "test mode path"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
}

set chain_flops {}
foreach flop $flops {
  if {![dict exists $excluded $flop]} {
    lappend chain_flops $flop
  }
}

# REGIONS
# The block is cut along its long axis into equal counts of flops, and each region is ordered one clock at a time,
# so a region with both clocks changes clock once.
set core [$block getCoreArea]
if {[$core dx] >= [$core dy]} {
  set along 0
} else {
  set along 1
}
set across [expr {1 - $along}]
set across_span [expr {$along == 0 ? [$core dy] : [$core dx]}]
set along_span [expr {$along == 0 ? [$core dx] : [$core dy]}]

set sorted {}
foreach flop $chain_flops {
  lappend sorted [list [lindex [dict get $location $flop] $along] $flop]
}
set sorted [lsort -real -index 0 $sorted]

set chain_count 16
set total [llength $sorted]
set band [expr {sqrt(2.0 * $along_span * $across_span / $total)}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members {}
  foreach entry [lrange $sorted $start [expr {$start + $size - 1}]] {
    lappend members [lindex $entry 1]
  }
  set start [expr {$start + $size}]

  set order {}
  foreach name $chain_clocks {
    set group {}
    foreach flop $members {
      if {[dict get $clock $flop] eq $name} {
        lappend group $flop
      }
    }
    set group [scan_serpentine $group $location $along $across $band]
    if {[llength $order] > 0 && [llength $group] > 1} {
      set end [dict get $location [lindex $order end]]
      set first [dict get $location [lindex $group 0]]
      set last [dict get $location [lindex $group end]]
      if {[scan_distance $end $last] < [scan_distance $end $first]} {
        set group [lreverse $group]
      }
    }
    lappend order {*}$group
  }

  # A bank register loads the macro output in every cycle and stays unknown until the macro is first read, so
  # the nearest other flop ends the chain and scan_out is known after reset in mission mode.
  set tail [expr {[llength $order] - 1}]
  while {$tail >= 0 && [scan_macro_fed [lindex $order $tail]]} {
    incr tail -1
  }
  if {$tail >= 0 && $tail < [llength $order] - 1} {
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  }
  lappend chains $order
}

# STITCHING
set enable_net [[$enable_gate findITerm X] getNet]
set lockup_distance [expr {400 * [$block getDbUnitsPerMicron]}]
set lockups [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$input_port getNet]
  set input_net ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {_buf_} [[[$iterm getInst] getMaster] getName]]} {
      set input_net [[[$iterm getInst] findITerm X] getNet]
    }
  }

  # Sign-off wants a buffer between every switching port and the logic, and the floorplan buffered only some of
  # the scan inputs (run 08), so the others get one at the port.
  if {$input_net eq ""} {
    set port_box [[lindex [$input_port getBPins] 0] getBBox]
    set buffer [scan_add_cell $block sg13g2_buf_2 "scan_in_buffer_$chain" [$port_box xMin] [$port_box yMin]]
    [$buffer findITerm A] connect $port_net
    set input_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $input_net
  }

  set previous ""
  set shift_net $input_net
  foreach flop $order {
    if {$previous ne ""} {
      set distance [scan_distance [dict get $location $previous] [dict get $location $flop]]
      if {[dict get $clock $previous] ne [dict get $clock $flop] || $distance > $lockup_distance} {
        set name "scan_lockup_${chain}_[dict size $lockups]"
        set latch [scan_add_cell $block sg13g2_dllrq_1 $name {*}[$previous getLocation]]
        set tie [scan_add_cell $block sg13g2_tiehi "${name}_tie" {*}[$previous getLocation]]
        set tie_net [odb::dbNet_create $block "${name}_reset"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $shift_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set shift_net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $shift_net
        dict set lockups $previous $name
      }
    }
    [$flop findITerm SCD] connect $shift_net
    [$flop findITerm SCE] connect $enable_net
    set shift_net [[$flop findITerm Q] getNet]
    set previous $flop
  }

  # The RTL ties scan_out low through a tie cell, or through a port buffer fed by one.
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [scan_driver $output_net]
  set driver_inst [$driver getInst]
  if {[regexp {_buf_} [[$driver_inst getMaster] getName]]} {
    set buffer_input [$driver_inst findITerm A]
    set tie_net [$buffer_input getNet]
    set tie [[scan_driver $tie_net] getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is not tied in the netlist"
    }
    $buffer_input disconnect
    $buffer_input connect $shift_net
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } else {
    if {![string match sg13g2_tie* [[$driver_inst getMaster] getName]] || [llength [$output_net getITerms]] != 1} {
      error "scan_out\[$chain\] is not driven by a tie cell of its own"
    }
    odb::dbInst_destroy $driver_inst
    set buffer [scan_add_cell $block sg13g2_buf_2 "scan_out_buffer_$chain" {*}[[lindex $order end] getLocation]]
    [$buffer findITerm A] connect $shift_net
    [$buffer findITerm X] connect $output_net
  }
}

# TIES OFF THE CHAINS
set index 0
foreach flop [dict keys $excluded] {
  set tie [scan_add_cell $block sg13g2_tielo "scan_off_tie_$index" {*}[$flop getLocation]]
  set tie_net [odb::dbNet_create $block "scan_off_low_$index"]
  incr index
  [$tie findITerm L_LO] connect $tie_net
  [$flop findITerm SCE] connect $tie_net
  [$flop findITerm SCD] connect $tie_net
}

global_connect

# CHAIN MAP
set repository [file normalize [file dirname [info script]]/..]
if {[info exists ::env(SCAN_CHAIN_MAP)]} {
  set map_path $::env(SCAN_CHAIN_MAP)
} else {
  set map_path $repository/build/lugworm/chain_map.tsv
}
file mkdir [file dirname $map_path]
set map [open $map_path w]
puts $map "chain\tposition\tinstance\tclock\tlockup\tregister"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach flop [lindex $chains $chain] {
    set lockup [expr {[dict exists $lockups $flop] ? [dict get $lockups $flop] : "-"}]
    set instance [string map {\\ {}} [$flop getName]]
    set name [string map {\\ {}} [dict get $register $flop]]
    puts $map "$chain\t$position\t$instance\t[dict get $clock $flop]\t$lockup\t$name"
    incr position
  }
}
close $map

# SUMMARY
set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
set reasons [dict create]
foreach flop [dict keys $excluded] {
  dict incr reasons [dict get $excluded $flop]
}
puts "Scan chains: $chain_count, flops on chains: $total, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "Scan chain lengths: $lengths"
puts "Scan lockup latches: [dict size $lockups]"
dict for {reason count} $reasons {
  puts "Scan flops off the chains ($reason): $count"
}
puts "Scan chain map: $map_path"
