read_db $::env(VIEWS_FROM)/final.odb
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# STITCHED ORDER
# The stitching step wrote the chain map after global placement, and the scan shift simulation reads the same
# file. Every link of it is traced again here on the final database.
set source [open $::env(VIEWS_FROM)/chain_map.tsv]
gets $source header
if {$header ne "chain\tposition\tinstance\tclock\tlockup\tregister"} {
  error "unexpected chain map header: $header"
}
set chains [dict create]
while {[gets $source line] >= 0} {
  lassign [split $line "\t"] chain position instance clock lockup register
  if {$position != [llength [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]]} {
    error "chain $chain lists position $position out of order"
  }
  dict lappend chains $chain [list $instance $clock $lockup $register]
}
close $source

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}

# TRACING
# Repair puts buffers and hold delay cells on the links, and a lockup latch passes its D input on. Any other
# cell between two chain flops breaks the chain.
proc scan_source {net} {
  set lockups {}
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $lockups]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "net [plain [$net getName]] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return [list flop [plain [$inst getName]] $lockups]
    }
    if {[string match sg13g2_dllrq_* $master]} {
      lappend lockups [plain [$inst getName]]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "[plain [$inst getName]] ($master) stands on a scan link"
    }
  }
}

# CHAIN MAP
set path $::env(VIEWS)/lugworm_chains.tsv
set map [open $path w]
puts $map "# Scan chains of lugworm, written by make views (flow/lugworm_views_chains.tcl) from final.odb and the"
puts $map "# stitching step's chain map. Position 0 is next to scan_in. A lockup latch follows the flop on its row."
puts $map "chain\tscan_in\tscan_out\tposition\tinstance\tcell\tclock\tlockup\tregister"
set lengths {}
set lockup_count 0
foreach chain [lsort -integer [dict keys $chains]] {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set previous [list port $scan_in]
  set previous_lockup "-"
  set position 0
  foreach entry [dict get $chains $chain] {
    lassign $entry instance clock lockup register
    if {![dict exists $instances $instance]} {
      error "chain $chain position $position: $instance is not in the database"
    }
    set inst [dict get $instances $instance]
    lassign [scan_source [[$inst findITerm SCD] getNet]] kind name lockups
    set expected_lockups [expr {$previous_lockup eq "-" ? {} : [list $previous_lockup]}]
    if {[list $kind $name] ne $previous || $lockups ne $expected_lockups} {
      error "chain $chain position $position: $instance shifts from $kind $name through {$lockups},\
        not from [lindex $previous 1] through {$expected_lockups}"
    }
    puts $map [join [list $chain $scan_in $scan_out $position $instance [[$inst getMaster] getName] $clock $lockup $register] "\t"]
    if {$lockup ne "-"} {
      incr lockup_count
    }
    set previous [list flop $instance]
    set previous_lockup $lockup
    incr position
  }
  lassign [scan_source [[$block findBTerm $scan_out] getNet]] kind name lockups
  set expected_lockups [expr {$previous_lockup eq "-" ? {} : [list $previous_lockup]}]
  if {[list $kind $name] ne $previous || $lockups ne $expected_lockups} {
    error "$scan_out is driven from $kind $name through {$lockups}, not from the last flop of chain $chain"
  }
  lappend lengths $position
}
close $map
puts "Chain map: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockup_count lockup latches, every link traced"
