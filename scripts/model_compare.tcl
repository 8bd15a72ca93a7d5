set views $::env(VIEWS)
set side $::env(COMPARE_SIDE)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set output $::env(COMPARE_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set model [expr {$mode eq "func" ? "lugworm_$corner" : "lugworm_${mode}_$corner"}]

# PORTS AND THEIR CLOCKS
# write_sdc continues long commands on further lines, so lines are joined into whole commands first.
set input [open $views/lugworm_$mode.sdc]
set constraints [split [string map [list "\\\n" " "] [read $input]] "\n"]
close $input
set port_clock [dict create]
foreach line $constraints {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> kind clock port]} {
    dict set port_clock $port [list $kind $clock]
  }
}

# DESIGN
# The flat side is the routed block with its extracted parasitics, timed through the flops' reset arcs as
# sign-off times it. The model side is one instance of the Liberty model under a top whose ports carry the same
# names.
if {$side eq "flat"} {
  set sta_preset_clear_arcs_enabled 1
  read_db $::env(VIEWS_FROM)/final.odb
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty ${sram}_$macros.lib
  read_spef $views/lugworm_$corner.spef
  set kept {create_clock set_propagated_clock set_load set_case_analysis set_max_delay set_false_path set_multicycle_path
    set_timing_derate set_disable_timing}
} else {
  read_liberty $views/$model.lib
  set wrapper [open $output.wrapper.v w]
  set declarations {}
  set connections {}
  set input [open $views/lugworm.v]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    }
  }
  close $input
  puts $wrapper "module lugworm_top ([join [lmap item $connections {regsub {^\.(\S+)\(.*$} $item {\1}}] {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  lugworm u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $output.wrapper.v
  link_design lugworm_top
  set kept {create_clock set_propagated_clock set_load}
}

# CONSTRAINTS
# Each side keeps the clocks, loads and, on the flat side, the mode's case analysis, exceptions and derates.
# Port delays become 0 against each port's clock and uncertainty is left out, so that a path's figures are
# those of the block alone. Paths straight from an input to an output are left out.
set measured $output.constraints.sdc
set file [open $measured w]
foreach line $constraints {
  set command [lindex [split $line] 0]
  if {$command in $kept} {
    puts $file $line
  }
}
close $file
read_sdc $measured
dict for {port entry} $port_clock {
  lassign $entry kind clock
  if {$kind eq "input"} {
    set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
  } else {
    set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
  }
}
set_false_path -from [all_inputs] -to [all_outputs]

# PATHS
set interfaces {
  pixel     {s_pix_*}
  reference {s_ref_*}
  corrected {m_cor_*}
  axi       {s_axil_*}
  jtag      {jtag_tms jtag_tdi jtag_tdo jtag_tdo_en}
  scan      {scan_en scan_in* scan_out*}
}
set periods [open $output.periods w]
foreach clock [all_clocks] {
  puts $periods "[get_name $clock] [get_property $clock period]"
}
close $periods

proc report_interface {name patterns suffix} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {![dict exists $::port_clock [get_full_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {$inputs ne {}} {
    report_checks -from $inputs -path_delay max -group_path_count 1 -format json > $::output.$name.inputs$suffix.json
  }
  if {$outputs ne {}} {
    report_checks -to $outputs -path_delay max -group_path_count 1 -format json > $::output.$name.outputs$suffix.json
  }
}

foreach {name patterns} $interfaces {
  report_interface $name $patterns ""
}
if {$side eq "flat"} {
  unset_timing_derate
  foreach {name patterns} $interfaces {
    report_interface $name $patterns ".underated"
  }
}
puts "Compared $side $mode $corner"
