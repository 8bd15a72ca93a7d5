read_db $::env(AREA_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CAUSES BY CELL AND NAME
# The flow's repair steps name their cells by purpose, so a cell's cause is read from its master and the
# prefix of its name. Fill and tap cells are not counted, as in the utilization figure.
proc cause {name master} {
  switch -glob -- $master {
    sg13g2_fill* - sg13g2_decap* { return skip }
    sg13g2_slgcp* { return "clock gates" }
    sg13g2_tiehi - sg13g2_tielo { return "tie cells" }
    sg13g2_antenna* { return "antenna diodes" }
  }
  switch -glob -- $name {
    clkload* { return "clock tree dummy loads" }
    clkbuf* - core_clk* - bus_clk* - *_clock - *_split* - ring*_clock - ref*_clock { return "clock tree buffers" }
    fanout* { return "fanout buffers" }
    wire* - max_length* - max_cap* { return "long-wire buffers" }
    hold* { return "hold buffers" }
    rebuffer* - delaybuf* - split* - clone* - gate* { return "timing repair buffers" }
    input* - output* - lockup* { return "port buffers and lockups" }
  }
  return "flops and logic"
}

set total [dict create]
set count [dict create]
set core_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    set key macros
  } else {
    set key [cause [$inst getName] [$master getName]]
  }
  if {$key eq "skip"} {
    continue
  }
  dict incr count $key
  dict set total $key [expr {[dict exists $total $key] ? [dict get $total $key] + $area : $area}]
}
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $units / $units}]

set sum 0.0
foreach key [lsort [dict keys $total]] {
  puts [format "AREA %-28s %8d %12.0f" $key [dict get $count $key] [dict get $total $key]]
  set sum [expr {$sum + [dict get $total $key]}]
}
puts [format "AREA %-28s %8s %12.0f" "cells and macros" "" $sum]
puts [format "AREA %-28s %8s %12.1f%%" utilization "" [expr {100.0 * $sum / $core_area}]]
