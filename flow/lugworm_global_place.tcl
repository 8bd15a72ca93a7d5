set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# BANK READ FLOPS
# The macros' clock-to-output is 6.8 ns at the slow corner and leaves about 1.5 ns for the wire to the flop that
# captures A_DOUT. Global placement draws those flops towards the read select in the middle of the block, 1.7 mm
# from bank ring0 in run 08, where the buffered wire took 2.1 ns. Each is moved in front of its pin, outside the
# macro, before the chains are stitched and the cells are legalized.
set clearance 10.0
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![string match *dfrbp* [[$flop getMaster] getName]]} {
        continue
      }
      set height [[$flop getMaster] getHeight]
      if {[$pin_box yMin] <= [$macro_box yMin]} {
        set y [expr {[$macro_box yMin] - round($clearance * $units) - $height}]
      } else {
        set y [expr {[$macro_box yMax] + round($clearance * $units)}]
      }
      $flop setLocation [$pin_box xMin] $y
      incr moved
    }
  }
}
if {$moved == 0} {
  error "no flop found on a macro's A_DOUT pins"
}
puts "Bank read flops moved to their pins: $moved"

# CLOCK GATES
# Global placement weighs a gate's one enable as much as its clock output, so a gate can sit far from its bank.
# Each gate is moved to the centroid of the flops that it clocks, where the tree builds its subtree.
set gates 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set x 0.0
  set y 0.0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
      incr sinks
    }
  }
  if {$sinks > 0} {
    $gate setLocation [expr {round($x / $sinks)}] [expr {round($y / $sinks)}]
    incr gates
  }
}
puts "Clock gates moved to their flops: $gates"

# SCAN CHAINS
source [file dirname [info script]]/lugworm_scan_stitch.tcl
