set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
read_db $::env(VIEWS_FROM)/final.odb

# ONE CORNER
# With several corners loaded the fast model takes the slow corner's clock-to-output, so each session holds
# one. The kit has no macro view at -40 C, and the fast cells go with the macro's -55 C view as in sign-off.
set views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells macros
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty ${sram}_$macros.lib
read_spef $::env(VIEWS)/lugworm_$corner.spef

# CONSTRAINTS
# write_timing_model counts the driving cell of every input into its arcs, clock ports included, so the model
# reads the mode's resolved constraints without set_driving_cell.
set input [open $::env(VIEWS)/lugworm_$mode.sdc]
set constraints [open $::env(VIEWS)/lugworm_${mode}_undriven.sdc w]
foreach line [split [read $input] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $input
close $constraints
read_sdc $::env(VIEWS)/lugworm_${mode}_undriven.sdc

# The model carries the tree's latency in its arcs, and the chip adds its own source latency.
set_clock_latency -source 0 [all_clocks]

# MODEL
set name [expr {$mode eq "func" ? "lugworm_$corner" : "lugworm_${mode}_$corner"}]
set written $::env(VIEWS)/$name.lib.written
set sta_preset_clear_arcs_enabled 0
write_timing_model -library_name $name -cell_name lugworm $written.gated
set sta_preset_clear_arcs_enabled 1
write_timing_model -library_name $name -cell_name lugworm $written
set input [open $written]
set text [read $input]
close $input
set input [open $written.gated]
set gated [read $input]
close $input
file delete $written $written.gated

# STREAM READIES
# The output ports are timed in one period through the flops' reset arcs, and the model carries those paths.
# write_timing_model ignores the false paths that keep the reset arcs from s_pix_tready and s_ref_tready
# behind the ports_closed gate (constraints notes, Reset arcs), so these two pins come from the model written
# without the reset arcs, in which their reset path is the timed one from reset_out_n through the gate.
proc pin_group {text pin} {
  set start [string first "    pin(\"$pin\") \{\n" $text]
  set end [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no pin $pin in the written model"
  }
  return [list $start [expr {$end + 5}]]
}

foreach pin {s_pix_tready s_ref_tready} {
  lassign [pin_group $gated $pin] start end
  set group [string range $gated $start $end]
  lassign [pin_group $text $pin] start end
  set text [string replace $text $start $end $group]
}

# ARC ORDER
# write_timing_model gives the arcs of one pin in no fixed order (the two recovery arcs of jtag_trst_n swapped
# between two builds of one database), so each pin's timing groups are sorted by their text.
set lines {}
set groups {}
set group {}
foreach line [split $text "\n"] {
  if {$group ne ""} {
    lappend group $line
    if {$line eq "      \}"} {
      lappend groups [join $group "\n"]
      set group {}
    }
  } elseif {$line eq "      timing() \{"} {
    set group [list $line]
  } else {
    if {[llength $groups] > 0} {
      lappend lines {*}[lsort $groups]
      set groups {}
    }
    lappend lines $line
  }
}
if {$group ne "" || [llength $groups] > 0} {
  error "unterminated timing group in the written model"
}
set text [join $lines "\n"]

set note "written by make views (flow/lugworm_views_model.tcl) from final.odb, $mode mode, $corner corner, lugworm_$corner.spef"
set count [regsub {comment *: "";} $text "comment : \"$note\";" text]
if {$count != 1} {
  error "no empty comment line in the written model"
}
set output [open $::env(VIEWS)/$name.lib w]
puts -nonewline $output $text
close $output
