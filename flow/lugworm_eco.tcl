source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
# Timing reads extracted parasitics only through SPEF. The kit's extraction rules are nominal, and sign-off
# takes 1.12 times their capacitance at the slow corner and 0.88 at the fast one, so each corner reads a scaled
# copy. With nominal parasitics the long broadcast nets read 0.8 ns better than at sign-off.
set ::flow_dir [file dirname [file normalize [info script]]]
define_process_corner -ext_model_index 0 X

proc eco_read_parasitics {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::flow_dir/lugworm_spef_scale.py $spef $::env(RESULTS_DIR)/${name}_$corner.spef $factor
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

eco_read_parasitics 6_0_eco_before

puts "ECO BEFORE"
report_worst_slack -max
report_worst_slack -min
report_tns

# CONNECTION SNAPSHOT
# Every net whose pins the repair changes, or whose cells it resizes, moves or removes, loses its wires below
# and is routed again.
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

set block [ord::get_db_block]
set before [eco_connections $block]

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 2000 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05 -max_iterations 2000 -verbose
detailed_placement

# The detailed router cannot read back its own off-grid access wires at macro pins and ports (DRT-1010), so
# every net on a macro or a port is routed again too.
set after [eco_connections $block]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $after $name]} {
    continue
  }
  set reroute [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
  if {[llength [$net getBTerms]] > 0} {
    set reroute 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set reroute 1
    }
  }
  if {!$reroute} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO nets rerouted: $touched"
global_route -end_incremental

# DETAILED ROUTE
set route_options [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_options
if {[repair_antennas]} {
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# NET NAMES
# Netlist readers refuse a net named like an instance, as the macro clock branch's nets were named by
# earlier trees.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# RESULT
eco_read_parasitics 6_0_eco_after
puts "ECO AFTER"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
