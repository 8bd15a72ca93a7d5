# WIRE ESTIMATES PER CORNER
# Sign-off extracts with 1.12 times the nominal capacitance at the slow corner and 0.88 times at the fast one.
# The platform's per-layer values are read from its own file and scaled the same way for each corner, so that
# repair works on sign-off's view. Resistance is left nominal, as in the ECO's scaled extraction.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file

set rc_layers [dict create]
foreach line $rc_lines {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    dict set rc_layers $layer [list $r $c]
  }
}

foreach layer {Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $rc_layers $layer]} {
    error "lugworm_rc.tcl: no resistance and capacitance for $layer in the platform's setRC.tcl"
  }
}

# The platform's clock wire is an average that put the routed core_clk tree 1.16 ns early against its placement
# estimate. Long clock nets go to the upper layers, so clock wires are estimated as Metal4.
lassign [dict get $rc_layers Metal4] clock_resistance clock_capacitance

foreach {corner factor} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via r]} {
      set_layer_rc -corner $corner -via $via -resistance $r
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
      set_wire_rc -corner $corner -signal -resistance $r -capacitance [expr {$c * $factor}]
    } elseif {[regexp {^\s*set_wire_rc\s+-clock\s} $line]} {
      continue
    } elseif {[regexp {^\s*set_} $line]} {
      error "lugworm_rc.tcl: unparsed line in the platform's setRC.tcl: $line"
    }
  }
  set_wire_rc -corner $corner -clock -resistance $clock_resistance \
    -capacitance [expr {$clock_capacitance * $factor}]
}
