# The supply taps of each rail as {layer x y} in database units, from the sources of the sign-off configuration.
proc supply_taps {units} {
  set configuration [open signoff/lugworm.toml]
  set taps [dict create]
  foreach line [split [read $configuration] "\n"] {
    if {[regexp {^sources\.(\w+) *= *(.*)$} $line -> supply points]} {
      foreach {-> layer x y} [regexp -all -inline {\["(\w+)", *([0-9.]+), *([0-9.]+)\]} $points] {
        dict lappend taps $supply [list $layer [expr {round($x * $units)}] [expr {round($y * $units)}]]
      }
    }
  }
  close $configuration
  if {[lsort [dict keys $taps]] ne {VDD VSS}} {
    error "signoff/lugworm.toml gives taps for {[dict keys $taps]}, not VDD and VSS"
  }
  return $taps
}

# The strap of the supply port under each tap, as {layer {x_low y_low x_high y_high}}.
proc tap_straps {block supply taps} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    error "no supply port $supply in the database"
  }
  set straps {}
  foreach point [dict get $taps $supply] {
    lassign $point layer x y
    set found {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
            && [$box yMin] <= $y && $y <= [$box yMax]} {
          lappend found [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
    if {[llength $found] != 1} {
      error "$supply tap at $x $y on $layer meets [llength $found] straps, not one"
    }
    lappend straps [lindex $found 0]
  }
  return $straps
}
