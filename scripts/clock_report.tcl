set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/lugworm/cts.odb"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set clocks {core_clk bus_clk tck}
set corners {slow typ fast}

# The last balance, on the extraction after detailed routing, adds delay in steps of about 90 ps and the router
# moves a few wires after it, so 5% (150 ps) is allowed.
set insertion [expr {[info exists ::env(CLOCK_INSERTION)] ? $::env(CLOCK_INSERTION) : 3.0}]
set insertion_tolerance [expr {[info exists ::env(CLOCK_TOLERANCE)] ? $::env(CLOCK_TOLERANCE) : 0.05}]

# Up to 100 ps between the means of core_clk and bus_clk, or of gated and free branches, is twice the hold
# uncertainty and is left to hold repair. The macro branch runs 1.0 ns ahead by plan, and no macro pin may lead
# by more than 1.5 ns, a third of the 4 ns that the macros' inputs have to spare.
set balance_limit 0.1
set macro_advance_limit 1.5
set hold_area_limit [expr {[info exists ::env(HOLD_AREA_LIMIT)] ? $::env(HOLD_AREA_LIMIT) : 0.08}]

# ONE CORNER
# A child session loads one corner's Liberty and prints its figures as MEASURE and AREA lines.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_[dict get $sram_names $corner].lib
  read_db $database
  set ::clock_tree_built 1
  read_sdc $root/constraints/lugworm_flow.sdc
  source $flow_home/platforms/ihp-sg13g2/setRC.tcl
  set block [ord::get_db_block]

  # Extraction on a routed database
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  # Timing reads extracted parasitics only through SPEF. Read straight from the extractor, core_clk came out
  # 0.66 ns earlier than sign-off's at the slow corner (run 08). Sign-off scales the capacitance by 1.12 at the
  # slow corner and 0.88 at the fast one.
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $flow_home/platforms/ihp-sg13g2/rcx_patterns.rules
    set spef [file rootname $database]_clock_$corner
    write_spef $spef.nominal.spef
    exec python3 $root/flow/lugworm_spef_scale.py $spef.nominal.spef $spef.spef [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    read_spef $spef.spef
  } else {
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]

  # Registers behind each clock gate
  set gated [dict create]
  foreach gate [$block getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } else {
          dict set gated [$iterm getName] 1
        }
      }
    }
  }

  # Latency midway between early and late, which is the latency without derates. A register clocked on the
  # falling edge counts from that edge.
  proc latency {pin clock} {
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] && $name eq $clock} {
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        }
      }
      $paths finish
    }
    if {[llength $times] == 0} {
      return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }

  sta::worst_slack_cmd max
  foreach clock $clocks {
    set groups [dict create registers {} gated {} free {} macros {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set arrival [latency $pin $clock]
      if {$arrival eq ""} {
        continue
      }
      if {[[[$iterm getMTerm] getMaster] isBlock]} {
        if {[[$iterm getMTerm] getName] eq "A_CLK"} {
          dict lappend groups macros $arrival
        }
        continue
      }
      dict lappend groups registers $arrival
      dict lappend groups [expr {[dict exists $gated [$iterm getName]] ? "gated" : "free"}] $arrival
    }
    dict for {group values} $groups {
      if {[llength $values] == 0} {
        continue
      }
      puts [format "MEASURE %s %s %s %d %.4f %.4f %.4f" $clock $corner $group [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]]
    }
  }

  # Hold buffers against the standard-cell area
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "AREA %.1f %.1f" $hold_area $cell_area]
  exit 0
}

# SESSIONS
set sessions [dict create]
foreach corner $corners {
  set ::env(CLOCK_CORNER) $corner
  dict set sessions $corner [open "|openroad -no_init -no_splash -threads 1 -exit [info script] 2>@1" r]
}
unset ::env(CLOCK_CORNER)

set measures [dict create]
set areas {}
set logs [dict create]
dict for {corner channel} $sessions {
  set output [read $channel]
  set status [catch {close $channel}]
  dict set logs $corner [list $status $output]
  foreach line [split $output \n] {
    if {[regexp {^MEASURE (\S+) \S+ (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> clock group count mean low high]} {
      dict set measures $clock $corner $group [list $count $mean $low $high]
    } elseif {[regexp {^AREA (\S+) (\S+)$} $line -> hold total]} {
      set areas [list $hold $total]
    }
  }
}

# FIGURES
puts "Clock arrival at the registers and macro clock pins, ns, midway between early and late ($database)"
puts [format "%-9s %-5s %6s %7s %7s %7s %7s %7s %7s %7s %7s" clock corner sinks mean min max skew \
  gated free macros advance]
foreach clock $clocks {
  foreach corner $corners {
    if {![dict exists $measures $clock $corner registers]} {
      puts [format "%-9s %-5s %6s" $clock $corner none]
      continue
    }
    lassign [dict get $measures $clock $corner registers] count mean low high
    set row [format "%-9s %-5s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner $count $mean $low $high \
      [expr {$high - $low}]]
    foreach group {gated free macros} {
      if {[dict exists $measures $clock $corner $group]} {
        append row [format " %7.3f" [lindex [dict get $measures $clock $corner $group] 1]]
      } else {
        append row [format " %7s" -]
      }
    }
    if {[dict exists $measures $clock $corner macros]} {
      append row [format " %7.3f" [expr {$mean - [lindex [dict get $measures $clock $corner macros] 1]}]]
    }
    puts $row
  }
}
foreach clock $clocks {
  foreach corner $corners {
    if {[dict exists $measures $clock $corner macros]} {
      lassign [dict get $measures $clock $corner macros] count mean low high
      puts [format "Macro clock pins of %s at %s: %d, from %.3f to %.3f ns" $clock $corner $count $low $high]
    }
  }
}
puts ""

# CHECKS
set passed 0
set failed 0

proc report {verdict name figure} {
  global passed failed
  if {$verdict eq "PASS"} {
    incr passed
  } else {
    set verdict FAIL
    incr failed
  }
  puts [format "%-7s %-18s %s" $verdict $name $figure]
}

dict for {corner log} $logs {
  lassign $log status output
  if {$status || ![dict exists $measures core_clk $corner registers]} {
    set lines [lsearch -all -inline -regexp [split $output \n] {ERROR|Error}]
    report FAIL session_$corner "could not measure: [lindex $lines 0]"
  }
}

foreach clock {core_clk bus_clk} {
  if {![dict exists $measures $clock slow registers]} {
    report FAIL ${clock}_insertion "no registers measured at slow"
    continue
  }
  set mean [lindex [dict get $measures $clock slow registers] 1]
  set verdict [expr {abs($mean - $insertion) <= $insertion_tolerance * $insertion ? "PASS" : "FAIL"}]
  report $verdict ${clock}_insertion [format "mean %.3f ns at slow, target %.2f ns +- %.0f%%" $mean $insertion \
    [expr {100 * $insertion_tolerance}]]
}

# core_clk and bus_clk are timed as synchronous, so any difference in their means is skew on the paths between them.
if {[dict exists $measures core_clk slow registers] && [dict exists $measures bus_clk slow registers]} {
  set difference [expr {[lindex [dict get $measures core_clk slow registers] 1] -
    [lindex [dict get $measures bus_clk slow registers] 1]}]
  report [expr {abs($difference) <= $balance_limit ? "PASS" : "FAIL"}] core_bus_balance \
    [format "core_clk minus bus_clk %.3f ns at slow, limit %.2f ns" $difference $balance_limit]
} else {
  report FAIL core_bus_balance "a clock was not measured at slow"
}

foreach clock {core_clk bus_clk} {
  if {![dict exists $measures $clock slow gated] || ![dict exists $measures $clock slow free]} {
    continue
  }
  set difference [expr {[lindex [dict get $measures $clock slow gated] 1] - [lindex [dict get $measures $clock slow free] 1]}]
  report [expr {abs($difference) <= $balance_limit ? "PASS" : "FAIL"}] ${clock}_gating \
    [format "gated minus free %.3f ns at slow, limit %.2f ns" $difference $balance_limit]
}

# Every macro clock pin must arrive before the registers' mean, and none more than the limit ahead of it.
set problems {}
set advances {}
foreach corner $corners {
  if {![dict exists $measures core_clk $corner macros]} {
    lappend problems "no macro clock pins at $corner"
    continue
  }
  set mean [lindex [dict get $measures core_clk $corner registers] 1]
  lassign [dict get $measures core_clk $corner macros] count macro_mean low high
  lappend advances [format "%s %.3f to %.3f" $corner [expr {$mean - $high}] [expr {$mean - $low}]]
  if {$count != 12 || $high >= $mean || $mean - $low > $macro_advance_limit} {
    lappend problems [format "%s: %d pins, %.3f to %.3f ns ahead" $corner $count [expr {$mean - $high}] \
      [expr {$mean - $low}]]
  }
}
if {[llength $problems] > 0} {
  report FAIL macro_advance [join $problems ", "]
} else {
  report PASS macro_advance "ahead of the registers' mean by [join $advances {, }] ns"
}

if {[llength $areas] == 2 && [lindex $areas 1] > 0} {
  lassign $areas hold total
  set share [expr {$hold / $total}]
  report [expr {$share < $hold_area_limit ? "PASS" : "FAIL"}] hold_area \
    [format "%.0f of %.0f um2, %.2f%%, limit %.0f%%" $hold $total [expr {100 * $share}] [expr {100 * $hold_area_limit}]]
} else {
  report FAIL hold_area "cell area not measured"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
