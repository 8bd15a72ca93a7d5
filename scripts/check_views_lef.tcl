set views $::env(VIEWS)
set lef $::env(VIEWS_LEF)
set netlist $views/lugworm.v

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
  puts [format "%-5s %-16s %s" $verdict $name $figure]
}

# A check body returns its verdict and figure. An error inside a body is reported as a failure.
proc check {name body} {
  if {[catch {uplevel #0 $body} result]} {
    report FAIL $name "could not run: [lindex [split $result \n] 0]"
  } else {
    report [lindex $result 0] $name [lindex $result 1]
  }
}

# READ BACK
# A fresh session reads the kit's technology LEF and the abstract alone, as the chip's flow will.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $lef
set master [[ord::get_db] findMaster lugworm]
if {$master eq "NULL"} {
  puts "FAIL  read back        $lef holds no macro lugworm"
  puts "0 passed, 1 failed"
  exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns {value} {
  return [format %.2f [expr {double($value) / $::units}]]
}

# PORTS OF THE NETLIST
set ports {}
set input [open $netlist]
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $input

set signal_pins {}
set supply_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins [$mterm getName] $mterm
  } else {
    lappend signal_pins [$mterm getName]
  }
}

check outline {
  set config [open flow/config.mk]
  regexp -line {^export DIE_AREA\s*=\s*(\S+) (\S+) (\S+) (\S+)} [read $config] -> left bottom right top
  close $config
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set planned [microns [expr {round(($right - $left) * $units)}]]x[microns [expr {round(($top - $bottom) * $units)}]]
  list [expr {"${width}x$height" eq $planned ? "PASS" : "FAIL"}] "$width x $height um, DIE_AREA $planned"
}

check pin_count {
  set missing [lmap port $ports {expr {$port in $signal_pins ? [continue] : $port}}]
  set extra [lmap pin $signal_pins {expr {$pin in $ports ? [continue] : $pin}}]
  set figure "[llength $signal_pins] signal pins, [llength $ports] ports in lugworm.v"
  if {$missing ne {}} {
    append figure ", missing [lrange $missing 0 4]"
  }
  if {$extra ne {}} {
    append figure ", not ports [lrange $extra 0 4]"
  }
  list [expr {[llength $ports] > 0 && $missing eq {} && $extra eq {} ? "PASS" : "FAIL"}] $figure
}

# EDGES AND LAYERS
# The neighbours fix the edges: streams in on the north, corrected output on the south, everything else on the
# west, with the layers that the pin placement uses on each edge.
check pin_edges {
  set wrong {}
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match s_pix_* $name] || [string match s_ref_* $name]} {
      set wanted {north Metal2}
    } elseif {[string match m_cor_* $name]} {
      set wanted {south Metal2}
    } else {
      set wanted {west Metal3}
    }
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] != 1} {
      lappend wrong "$name has [llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    set edges {}
    if {[$box yMax] == $height} { lappend edges north }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == $width} { lappend edges east }
    set found [list [join $edges /] [[$box getTechLayer] getName]]
    if {$found ne $wanted} {
      lappend wrong "$name on $found"
    }
  }
  list [expr {$wrong eq {} ? "PASS" : "FAIL"}] [expr {$wrong eq {} ? "every signal pin on its edge and layer" : [lrange $wrong 0 4]}]
}

# SUPPLY PINS
source flow/lugworm_views_taps.tcl
set taps [supply_taps $units]

check supply_pins {
  set wrong {}
  foreach supply {VDD VSS} {
    if {![dict exists $supply_pins $supply] || ![dict exists $taps $supply]} {
      lappend wrong "no $supply pin or taps"
      continue
    }
    set boxes [concat {*}[lmap mpin [[dict get $supply_pins $supply] getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] != [llength [dict get $taps $supply]]} {
      lappend wrong "$supply has [llength $boxes] shapes for [llength [dict get $taps $supply]] taps"
    }
    foreach tap [dict get $taps $supply] {
      lassign $tap layer x y
      set hits 0
      foreach box $boxes {
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
            && [$box yMin] <= $y && $y <= [$box yMax]} {
          incr hits
        }
      }
      if {$hits != 1} {
        lappend wrong "$supply tap at x [microns $x] under $hits shapes"
      }
    }
  }
  list [expr {$wrong eq {} ? "PASS" : "FAIL"}] [expr {$wrong eq {} ? "VDD and VSS on the TopMetal1 strap under each of their five taps" : [lrange $wrong 0 4]}]
}

# OBSTRUCTIONS
# Metal1 to TopMetal1 are blocked, TopMetal2 is left to the chip, and no obstruction touches a pin on its layer.
check obstructions {
  set layers [dict create]
  foreach box [$master getObstructions] {
    dict lappend layers [[$box getTechLayer] getName] $box
  }
  set wrong {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $layers $layer]} {
      lappend wrong "no obstruction on $layer"
    }
  }
  if {[dict exists $layers TopMetal2]} {
    lappend wrong "obstruction on TopMetal2"
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        set layer [[$pin_box getTechLayer] getName]
        if {![dict exists $layers $layer]} {
          continue
        }
        foreach box [dict get $layers $layer] {
          if {[$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax]
              && [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax]} {
            lappend wrong "[$mterm getName] under an obstruction on $layer"
            break
          }
        }
      }
    }
  }
  list [expr {$wrong eq {} ? "PASS" : "FAIL"}] [expr {$wrong eq {} ? "[dict size $layers] layers, every pin clear" : [lrange $wrong 0 4]}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
