source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $flow_dir/lugworm_route_layers.tcl

# RESET ARCS
# As in the routed stage, with the paths behind the free test_mode cut.
source $flow_dir/../constraints/lugworm_reset_arcs.sdc
set_false_path -through [get_pins u_test*u_test_mode_buffer/X] -through $reset_pins -through $flop_outputs

# EXTRACTION
# As in the routed stage: a session of its own on a copy of the database, scaled for the slow and fast corners,
# over placement estimates for the nets that the ECO adds.
proc eco_read_parasitics {name} {
  set odb $::env(RESULTS_DIR)/${name}_extract.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  write_db $odb
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -exit -no_splash -threads $::env(NUM_CORES) \
    $::flow_dir/lugworm_extract.tcl >& $::env(LOG_DIR)/5_4_eco_extract_$name.log
  file delete $odb
  estimate_parasitics -placement
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::flow_dir/lugworm_spef_scale.py $spef $::env(RESULTS_DIR)/${name}_$corner.spef $factor
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

proc eco_report {title} {
  puts $title
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

set_propagated_clock [all_clocks]
eco_read_parasitics 5_4_eco_before
eco_report "ECO, before"

# CONNECTION SNAPSHOT
proc eco_connections {block} {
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

remove_fillers
proc eco_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that the ECO leaves alone are locked, so that only new and resized cells move.
proc eco_legalize {block unchanged} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unchanged $name] && [dict get $unchanged $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_unroute {block before} {
  set touched 0
  dict for {name pins} [eco_connections $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

set before [eco_connections $block]
set unchanged [eco_masters $block]
global_route -start_incremental

# LONG CLOCK LEAVES
# A leaf of sg13g2_buf_16 whose flops lie on both sides of it, up to 780 um away, still gave 151 ps of clock
# slew at the typical corner in run 18. The flops of a leaf that lie more than 500 um from its driver get a
# sg13g2_buf_8 at their centre, one for each side of the driver, so that the long wire drives one buffer input.
set far_um 500.0
set leaf_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  lassign [$inst getLocation] driver_x driver_y
  set sides [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![string match sg13g2_*df* [[$load getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
    if {$distance > $far_um} {
      dict lappend sides [expr {$x < $driver_x ? "left" : "right"}] [list $iterm $x $y]
    }
  }
  dict for {side loads} $sides {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      lappend pins [get_pins [$iterm getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / double([llength $loads]) / $units}] [expr {$sum_y / double([llength $loads]) / $units}]]
    set name eco_leaf_${leaf_buffers}
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins -location $location \
      -buffer_name $name -net_name $name
    puts "ECO leaf buffer $name on [$net getName], [llength $loads] flops $side of the driver, at $location"
    incr leaf_buffers
  }
}
puts "ECO leaf buffers: $leaf_buffers"

# PATHS SHORT ON THE EXTRACTION
# repair_timing read run 18's worst path at +0.120 ns where the extraction read -0.026, and left it. Each logic
# cell on a path with less than 0.05 ns of slack on the extraction therefore takes the next drive strength first.
set upsized 0
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.05] {
  puts "ECO path to [get_full_name [get_property $path endpoint]], slack [get_property $path slack]"
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*df* $master] || ![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> family size]} {
      continue
    }
    foreach larger {2 4 8 16} {
      if {$larger > $size && [[ord::get_db] findMaster ${family}_$larger] ne "NULL"} {
        replace_cell $cell ${family}_$larger
        incr upsized
        break
      }
    }
  }
}
puts "ECO cells upsized on short paths: $upsized"

# AREA
# Run 22 routed at 53.05% of the core against the floorplan's 53%, with 5,800 um2 more logic out of synthesis
# than run 21. Logic cells whose output has more than 2 ns of setup slack take the next smaller drive, the most
# slack first, until the cells and macros fit 52.9% of the core. The repairs below restore any slew, load or
# setup margin that this costs. Cells that drive a clock net keep their size, since the first version of this step,
# which chose them by name only, took 31 of the tree's sg13g2_buf_16 down to sg13g2_buf_8. Port, antenna and hold
# cells keep their size too.
proc eco_cell_area {master} {
  expr {[$master getWidth] * double([$master getHeight]) / $::units / $::units}
}

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]] && ![string match sg13g2_decap* [[$inst getMaster] getName]]} {
    set cell_area [expr {$cell_area + [eco_cell_area [$inst getMaster]]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set excess [expr {$cell_area - 0.529 * $core_area}]
puts [format "ECO area before: %.0f um2 of cells and macros, %.2f%% of the core" $cell_area [expr {100.0 * $cell_area / $core_area}]]

set candidates {}
if {$excess > 0} {
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master] || [string match sg13g2_slgcp* $master]
        || [string match sg13g2_tie* $master] || [string match sg13g2_antenna* $master]
        || [regexp {^(clkbuf|clkload|core_clk|bus_clk|eco_|input|output|lockup|hold)} $name] || [string match *clock* $name]
        || ![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> family size]} {
      continue
    }
    set clock_driver 0
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
    if {$clock_driver} {
      continue
    }
    set smaller ""
    foreach step {8 4 2 1} {
      if {$step < $size && [[ord::get_db] findMaster ${family}_$step] ne "NULL"} {
        set smaller ${family}_$step
        break
      }
    }
    if {$smaller eq ""} {
      continue
    }
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack > 2.0 && $slack < 1e6} {
      set saving [expr {[eco_cell_area [[ord::get_db] findMaster $master]] - [eco_cell_area [[ord::get_db] findMaster $smaller]]}]
      lappend candidates [list $slack $cell $smaller $saving]
    }
  }
}

set downsized 0
set saved 0.0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$saved >= $excess} {
    break
  }
  lassign $candidate slack cell smaller saving
  replace_cell $cell $smaller
  set saved [expr {$saved + $saving}]
  incr downsized
}
puts [format "ECO cells downsized for area: %d of %d with over 2 ns of slack, %.0f um2" $downsized [llength $candidates] $saved]

# SETUP AND HOLD
# Slew, load and fanout come first, so that the timing repair sizes the buffers that they add. Run 20's first
# ECO fixed them last and split the test enable of the clock gates with sg13g2_buf_1 cells, which left
# core_rst_n to the gates' SCE at -0.344 ns against its 8.333 ns bound in the test modes.
# The routed stage's repair reads its own rounds 0.05 to 0.08 ns better than the extraction after them, so the ECO
# repairs setup to a margin of 0.15 ns. The repair keeps every buffer, as in the routed stage
# (flow/lugworm_detail_route.tcl).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_iterations 1000 -skip_last_gasp -skip_buffer_removal \
  -verbose
repair_timing -hold -hold_margin 0.05 -max_iterations 1000 -verbose

# LEGALIZE
eco_legalize $block $unchanged

# ROUTE THE CHANGED NETS
puts "ECO nets routed again: [eco_unroute $block $before]"
estimate_parasitics -placement
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

# ANTENNAS
# A single repair after the route left one violation on a rerouted clock leaf in run 18 (ratio 376 on Metal3),
# so repair and route again while the check finds any, as the flow's route stage does, up to three times.
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
puts "ECO antenna passes: [expr {$pass - 1}], violations left: [check_antennas]"

# ANTENNA BUFFERS
# The channels between the macros are placement blockages, so a port there reaches its first cell over about
# 200 um of Metal2. The router joins the diodes through Metal3, and in run 19 a delay cell's small input on
# s_pix_tdata[13] kept the Metal2 ratio at 384 through three passes. Each gate that still breaks a rule gets a
# sg13g2_buf_8 in front of it, whose input gate is 6.6 times as large.
set antenna_buffers 0
set report $::env(REPORTS_DIR)/5_4_eco_antennas.rpt
if {[check_antennas -report_file $report]} {
  set gates [dict create]
  set input [open $report]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      continue
    }
    if {[regexp {^ +Pin: +(\S+)} $line -> pin_name]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      dict set gates $pin_name $net_name
    }
  }
  close $input

  set before [eco_connections $block]
  set unchanged [eco_masters $block]
  global_route -start_incremental
  dict for {pin_name net_name} $gates {
    set pin [get_pins $pin_name]
    set location [lmap coordinate [[[sta::sta_to_db_pin $pin] getInst] getLocation] {expr {$coordinate / double($units)}}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location $location -buffer_name eco_antenna_$antenna_buffers
    set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    puts "ECO antenna buffer [$buffer getName] on $net_name before $pin_name"
    incr antenna_buffers
  }
  eco_legalize $block $unchanged
  puts "ECO nets routed again for antennas: [eco_unroute $block $before]"
  estimate_parasitics -placement
  global_route -end_incremental
  detailed_route {*}$route_args
}
puts "ECO antenna buffers: $antenna_buffers, violations left: [check_antennas]"

# FILL AND RESULT
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set_propagated_clock [all_clocks]
eco_read_parasitics 5_4_eco_after
eco_report "ECO, after"
report_design_area
write_db $::env(RESULTS_DIR)/5_route.odb
