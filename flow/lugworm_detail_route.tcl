set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

# EXTRACTION
# Timing reads extracted parasitics only through SPEF. Sign-off takes 1.12 times the nominal capacitance at the
# slow corner and 0.88 at the fast one, so each corner reads a scaled copy.
# The extraction runs in a session of its own on a copy of the database, because extract_parasitics rewrites
# every wire without the router's minimum-area patches (run 08 had 106,628 of them, run 09 none).
proc route_read_parasitics {name} {
  set odb $::env(RESULTS_DIR)/${name}_extract.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  write_db $odb
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -exit -no_splash -threads $::env(NUM_CORES) \
    $::route_flow_dir/lugworm_extract.tcl >& $::env(LOG_DIR)/5_2_route_extract_$name.log
  file delete $odb

  # Nets that the repair adds or changes have no extraction. Placement estimates for them are set first and
  # the extraction read over them, since otherwise the resizer sizes new buffers on wire-load models
  # (EST-0027): run 16 put sg13g2_buf_1 on 166 fF and read +0.06 ns, which the next extraction read as -0.61.
  estimate_parasitics -placement
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::route_flow_dir/lugworm_spef_scale.py $spef $::env(RESULTS_DIR)/${name}_$corner.spef $factor
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}
set ::route_flow_dir $flow_dir

# RESET ARCS
# The routed stage times the paths through the flops' reset arcs as sign-off does. Their exceptions name flop
# pins, which a resized flop loses, so they are read again before each round. test_mode is free here and switches
# the internal resets only while both port resets are held, so the paths behind it clear nothing and are cut.
proc route_reset_arcs {} {
  uplevel #0 [list source $::route_flow_dir/../constraints/lugworm_reset_arcs.sdc]
  set_false_path -through [get_pins u_test*u_test_mode_buffer/X] -through $::reset_pins -through $::flop_outputs
}
route_reset_arcs

set_propagated_clock [all_clocks]
route_read_parasitics 5_2_route_before
puts "Routed, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# DRIVER UPSIZING
# repair_design finds a few slew and load violations on routed nets and leaves them (run 10: a BIST address
# pin of ring7 and a buffer on a 1.2 mm net). Their drivers take the next drive strength instead.
proc route_upsize_drivers {block} {
  set upsized 0
  for {set round 0} {$round < 3} {incr round} {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -violators
    }
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
        continue
      }
      # The report prints bus brackets bare, the database keeps them escaped.
      set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
      if {$inst eq "NULL"} {
        puts "Upsizing skips $inst_name/$pin_name, not found in the database"
        continue
      }
      set net [[$inst findITerm $pin_name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
    }
    if {$drivers eq {}} {
      break
    }
    foreach inst [lsort -unique $drivers] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        continue
      }
      foreach larger {2 4 8 16} {
        if {$larger > $size && [[ord::get_db] findMaster ${family}_$larger] ne "NULL"} {
          puts "Upsizing [$inst getName] from $master to ${family}_$larger"
          replace_cell [$inst getName] ${family}_$larger
          incr upsized
          break
        }
      }
    }
  }
  return $upsized
}

# CONNECTION SNAPSHOT
# Every net whose pins the balance or the repair changes, or whose cells they resize or move, loses its wires
# and gets new guides, since the router stops on wires that no longer reach their pins (checkConnectivity).
proc route_connections {block} {
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

proc route_change_begin {block} {
  set ::route_before [route_connections $block]
  set ::route_unchanged [dict create]
  foreach inst [$block getInsts] {
    dict set ::route_unchanged [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
}

# Cells that the change leaves alone are locked while the new and resized ones are legalized, so that as few
# wires as possible are routed again.
proc route_change_end {block} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::route_unchanged $name] && [dict get $::route_unchanged $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched 0
  dict for {name pins} [route_connections $block] {
    if {[dict exists $::route_before $name] && [dict get $::route_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "Nets routed again: $touched"

  # The incremental router times the nets again, and an edited net that still carries the extraction's
  # parasitics crashed it with signal 11 in both first layouts of run 20. Every net takes estimates first.
  estimate_parasitics -placement
  global_route -end_incremental

  detailed_route {*}$::all_args
  if {[repair_antennas]} {
    detailed_route {*}$::all_args
  }
}

proc route_report {title} {
  puts $title
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

proc route_clean {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  return [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
                && ![string match *VIOLATED* $text]}]
}

# CLOCK BALANCE
route_change_begin $block
source $flow_dir/lugworm_clock_procs.tcl
clock_balance none

# REPAIR ROUNDS
# Each round repairs on the last extraction, routes the changed nets again and extracts once more. A round
# after the first corrects what the estimates of the previous round's new nets missed.
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    if {[route_clean]} {
      break
    }
    route_change_begin $block
    route_reset_arcs
  }

  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  route_upsize_drivers $block
  # A removed buffer joins two extracted nets into one, which is how both crashes of run 20 began (RSZ-0059,
  # three and four buffers removed), so the repair keeps every buffer.
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 2000 -skip_last_gasp -skip_buffer_removal \
    -verbose
  repair_timing -hold -hold_margin 0.05 -max_iterations 2000 -verbose
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  route_upsize_drivers $block

  route_change_end $block
  set_propagated_clock [all_clocks]
  route_read_parasitics 5_2_route_round$round
  route_report "Routed, after repair round $round"
}
