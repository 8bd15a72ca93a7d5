read_db $::env(VIEWS_FROM)/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.2f [expr {double($value) / $::units}]]
}

# EDGES
# A port is listed under its bus, on the edge that its pin touches, with its span along that edge.
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "port [$bterm getName] has more than one pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    error "port [$bterm getName] is not on the outline"
  }
  regsub {\[[0-9]+\]$} [$bterm getName] {} bus
  set key [list $edge $bus $layer]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count low high
    dict set groups $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    dict set groups $key [list 1 $along $along]
  }
}

# TABLE
set rows {}
dict for {key figures} $groups {
  lassign $key edge bus layer
  lassign $figures count low high
  set order [lsearch {north south west east} $edge]
  lappend rows [list $order $low $edge $bus $count $layer [microns $low] [microns $high]]
}
set rows [lsort -integer -index 0 [lsort -dictionary -index 3 $rows]]

set path $::env(VIEWS)/pins.rst
set table [open $path w]
puts $table ".. Written by make views (scripts/pin_table.tcl) from final.odb. Do not edit."
puts $table ""
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
puts $table "   * - edge"
puts $table "     - port"
puts $table "     - pins"
puts $table "     - layer"
puts $table "     - from (um)"
puts $table "     - to (um)"
set totals [dict create]
foreach row $rows {
  lassign $row order low edge bus count layer from to
  puts $table "   * - $edge"
  puts $table "     - ``$bus``"
  puts $table "     - $count"
  puts $table "     - $layer"
  puts $table "     - $from"
  puts $table "     - $to"
  dict incr totals $edge $count
}
puts $table ""
set summary {}
dict for {edge count} $totals {
  lappend summary "$count pins on the $edge edge"
}
puts $table "North and south positions are x, west and east positions are y. The block has [join $summary {, }]."

# SUPPLY PINS
source flow/lugworm_views_taps.tcl
set taps [supply_taps $units]
puts $table ""
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
puts $table "   * - tap"
puts $table "     - VSS strap x (um)"
puts $table "     - VDD strap x (um)"
puts $table "     - y (um)"
set vss [tap_straps $block VSS $taps]
set vdd [tap_straps $block VDD $taps]
set index 1
foreach ground $vss power $vdd {
  lassign [lindex $ground 1] ground_left ground_bottom ground_right ground_top
  lassign [lindex $power 1] power_left power_bottom power_right power_top
  puts $table "   * - $index"
  puts $table "     - [microns $ground_left] to [microns $ground_right]"
  puts $table "     - [microns $power_left] to [microns $power_right]"
  puts $table "     - [microns [expr {min($ground_bottom, $power_bottom)}]] to [microns [expr {max($ground_top, $power_top)}]]"
  incr index
}
puts $table ""
puts $table "Every strap is a [lindex $ground 0] supply pin of the abstract."
close $table
puts "Pin table: [join $summary {, }]"
