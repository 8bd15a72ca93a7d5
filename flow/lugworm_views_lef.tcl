read_db $::env(VIEWS_FROM)/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc rect_text {rect} {
  return "RECT [join [lmap value $rect {microns $value}]] ;"
}

# ANTENNA AREAS
# The database keeps the cells' antenna areas only behind calls that Tcl can't reach, so they are read from the
# kit's cell LEF. A port then carries the gate and diffusion area of every pin on its net inside the block.
set gate_area [dict create]
set diffusion_area [dict create]
set cell_lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
foreach line [split [read $cell_lef] "\n"] {
  if {[regexp {^MACRO (\S+)} $line -> master]} {
    continue
  }
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
    dict set gate_area $master/$pin $area
  }
  if {[regexp {ANTENNADIFFAREA ([0-9.]+)} $line -> area]} {
    dict set diffusion_area $master/$pin $area
  }
}
close $cell_lef

proc net_antenna {net} {
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::gate_area $key]} {
      set gate [expr {$gate + [dict get $::gate_area $key]}]
    }
    if {[dict exists $::diffusion_area $key]} {
      set diffusion [expr {$diffusion + [dict get $::diffusion_area $key]}]
    }
  }
  return [list $gate $diffusion]
}

# SUPPLY TAPS
# The chip's TopMetal2 straps land only on the TopMetal1 straps under the five taps of each rail, as the sign-off
# configuration places them, so only those straps become supply pins. The other straps are obstructions.
source [file dirname [info script]]/lugworm_views_taps.tcl
set taps [supply_taps $units]
set supply_pins [dict create]
foreach supply {VDD VSS} {
  dict set supply_pins $supply [tap_straps $block $supply $taps]
}

# SIGNAL PINS
set signal_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {$shapes eq {}} {
    error "port [$bterm getName] has no pin shape"
  }
  dict set signal_pins [$bterm getName] $shapes
}

# OBSTRUCTIONS
# Every routing layer from Metal1 up to the supply pins' layer is blocked over the whole outline, except for a
# window one minimum spacing wider than each pin, so that the chip reaches every pin from outside.
set top_layer [lindex [dict get $supply_pins VDD] 0 0]
set obstructed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend obstructed [$layer getName]
  if {[$layer getName] eq $top_layer} {
    break
  }
}

proc free_rects {outline holes} {
  lassign $outline x_low y_low x_high y_high
  set edges [list $x_low $x_high]
  foreach hole $holes {
    lassign $hole left bottom right top
    lappend edges [expr {max($left, $x_low)}] [expr {min($right, $x_high)}]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open [dict create]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covering {}
    foreach hole $holes {
      if {[lindex $hole 0] <= $left && [lindex $hole 2] >= $right} {
        lappend covering [list [expr {max([lindex $hole 1], $y_low)}] [expr {min([lindex $hole 3], $y_high)}]]
      }
    }
    set spans {}
    set bottom $y_low
    foreach span [lsort -integer -index 0 $covering] {
      lassign $span start end
      if {$start > $bottom} {
        lappend spans [list $bottom $start]
      }
      set bottom [expr {max($bottom, $end)}]
    }
    if {$bottom < $y_high} {
      lappend spans [list $bottom $y_high]
    }
    set next [dict create]
    foreach span $spans {
      set start [expr {[dict exists $open $span] ? [dict get $open $span] : $left}]
      dict set next $span $start
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $x_high [lindex $span 1]]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set holes [dict create]
foreach shapes [concat [dict values $signal_pins] [dict values $supply_pins]] {
  foreach shape $shapes {
    lassign $shape layer rect
    set space [[$tech findLayer $layer] getSpacing]
    lassign $rect left bottom right top
    dict lappend holes $layer [list [expr {$left - $space}] [expr {$bottom - $space}] [expr {$right + $space}] [expr {$top + $space}]]
  }
}

# LEF
set path $::env(VIEWS)/lugworm.lef
set lef [open $path w]
puts $lef "# Abstract of lugworm, written by make views (flow/lugworm_views_lef.tcl) from final.odb."
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $lef "MACRO lugworm"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN lugworm 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

foreach name [lsort -dictionary [dict keys $signal_pins]] {
  set bterm [$block findBTerm $name]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  lassign [net_antenna [$bterm getNet]] gate diffusion
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE [$bterm getSigType] ;"
  if {$gate > 0} {
    puts $lef "    ANTENNAGATEAREA [format %.4f $gate] ;"
  }
  if {$diffusion > 0} {
    puts $lef "    ANTENNADIFFAREA [format %.4f $diffusion] ;"
  }
  foreach shape [dict get $signal_pins $name] {
    lassign $shape layer rect
    puts $lef "    PORT\n      LAYER $layer ;\n        [rect_text $rect]\n    END"
  }
  puts $lef "  END $name"
}

foreach {supply use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $supply"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  foreach shape [dict get $supply_pins $supply] {
    lassign $shape layer rect
    puts $lef "    PORT\n      LAYER $layer ;\n        [rect_text $rect]\n    END"
  }
  puts $lef "  END $supply"
}

puts $lef "  OBS"
foreach layer $obstructed {
  set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
  puts $lef "    LAYER $layer ;"
  foreach rect [free_rects $outline $layer_holes] {
    puts $lef "      [rect_text $rect]"
  }
}
puts $lef "  END"
puts $lef "END lugworm\n\nEND LIBRARY"
close $lef
puts "LEF abstract: [dict size $signal_pins] signal pins, [llength [dict get $supply_pins VDD]] VDD and [llength [dict get $supply_pins VSS]] VSS straps, obstructions on [join $obstructed {, }]"
