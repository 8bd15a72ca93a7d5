read_db $::env(GATING_DB)
set block [ord::get_db_block]

# FLOPS BY UNIT AND CLOCKING
# A flop is gated when its clock pin's net is driven by a clock gate, which holds before the tree is built.
# Yosys names a flop that it built with an enable mux in front of D with the suffix _DFFE_.
proc unit_of {name} {
  set first [lindex [split $name .] 0]
  return [expr {[string match u_* $first] ? $first : "top"}]
}

set rows [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set unit [unit_of [$inst getName]]
  if {[string match sg13g2_slgcp* $master]} {
    dict incr gates $unit
    continue
  }
  set clock [$inst findITerm CLK]
  if {![string match *df* $master] || $clock eq "NULL"} {
    continue
  }
  set kind free
  if {[string match *_DFFE_* [$inst getName]]} {
    set kind recirculating
  }
  set net [$clock getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        set kind gated
      }
    }
  }
  dict incr rows "$unit $kind"
}

set units {}
foreach key [dict keys $rows] {
  lappend units [lindex $key 0]
}
if {[llength $units] == 0} {
  error "no flop found"
}
puts [format "GATING %-16s %6s %8s %14s %6s" unit gates gated recirculating free]
set totals {0 0 0 0}
foreach unit [lsort -unique $units] {
  set counts {}
  foreach kind {gated recirculating free} {
    lappend counts [expr {[dict exists $rows "$unit $kind"] ? [dict get $rows "$unit $kind"] : 0}]
  }
  set gate_count [expr {[dict exists $gates $unit] ? [dict get $gates $unit] : 0}]
  puts [format "GATING %-16s %6d %8d %14d %6d" $unit $gate_count {*}$counts]
  set totals [lmap total $totals value [list $gate_count {*}$counts] {expr {$total + $value}}]
}
puts [format "GATING %-16s %6d %8d %14d %6d" total {*}$totals]
