# MACRO ROWS
# Two rows of six banks along the long edges, flush with the core, pins facing the logic between them.
# Each row leaves a channel at the middle for the stream pins, and the reference banks stand beside the
# north channel. The banks are found by the macro's master name.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set middle [expr {($core_left + $core_right) / 2.0}]

set channel 150.0
set gap 20.0

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    regexp {^(ring[0-9]|ref[01])} [$inst getName] -> bank
    dict set banks $bank $inst
  }
}
if {[dict size $banks] != 12} {
  error "expected twelve banks, found [dict size $banks]"
}

set sram [[dict get $banks ring0] getMaster]
set width [expr {[$sram getWidth] / double($units)}]
set height [expr {[$sram getHeight] / double($units)}]

proc place_row {banks names y orientation first_x pitch} {
  set x $first_x
  foreach name $names {
    set inst [dict get $banks $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + $pitch}]
  }
}

set pitch [expr {$width + $gap}]
set west_start [expr {$middle - $channel / 2.0 - 3 * $width - 2 * $gap}]
set east_start [expr {$middle + $channel / 2.0}]

# North row, pins on the bottom edge
set north_y [expr {$core_top - $height}]
place_row $banks {ring0 ring1 ref0} $north_y R0 $west_start $pitch
place_row $banks {ref1 ring2 ring3} $north_y R0 $east_start $pitch

# South row, mirrored so the pins face north
place_row $banks {ring4 ring5 ring6} $core_bottom MX $west_start $pitch
place_row $banks {ring7 ring8 ring9} $core_bottom MX $east_start $pitch

# GAPS BETWEEN BANKS
# The gaps and the channel between banks of a row only carry wires, so no cell is placed there. The blockages
# are drawn from the placed outlines, since placement snaps the banks to the grid.
proc outline {banks name units} {
  set box [[dict get $banks $name] getBBox]
  return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

foreach row {{ring0 ring1 ref0 ref1 ring2 ring3} {ring4 ring5 ring6 ring7 ring8 ring9}} {
  for {set i 1} {$i < [llength $row]} {incr i} {
    lassign [outline $banks [lindex $row [expr {$i - 1}]] $units] previous_left bottom left top
    lassign [outline $banks [lindex $row $i] $units] right
    create_blockage -region [list $left $bottom $right $top]
  }
}

# TIES
source [file dirname [info script]]/lugworm_ties.tcl
