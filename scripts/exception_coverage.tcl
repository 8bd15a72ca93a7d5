set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/lugworm/final.odb"}]
set config [expr {[info exists ::env(SIGNOFF_CONFIG)] ? $::env(SIGNOFF_CONFIG) : "signoff/lugworm.toml"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/lugworm/exceptions"}]
set kinds {reset clock_gate_enable synchronizer_input scan_enable held_input data_between_clocks
  data_after_reset data_in_one_clock}

# A same-clock data path under an exception is a finding in the modes that carry mission traffic.
set mission_modes {func bist}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# ONE MODE
# A child process reads one mode's SDC and prints COVER, TIMED and FINDING lines for the parent.
if {[info exists ::env(EXCEPTION_MODE)]} {
  set mode $::env(EXCEPTION_MODE)
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  read_db $database

  # ENDPOINT KINDS
  # By the endpoint pin and the cell it sits on. A combinational cell's input is an endpoint only where case
  # analysis cuts every arc out of it, so a path ends there with no check.
  proc endpoint_kind {pin launch capture} {
    set data [expr {$launch ne "" && $launch eq $capture ? "data_in_one_clock" : "data_between_clocks"}]
    if {[get_property $pin is_port]} {
      return $data
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[get_property $cell is_clock_gate]} {
      return [expr {$port in {GATE SCE} ? "clock_gate_enable" : $data}]
    }
    if {[regexp {^sg13g2_(s?df|dl[lh])} $master]} {
      if {$port in {RESET_B SET_B}} {
        return reset
      }
      if {$port eq "SCE"} {
        return scan_enable
      }
      if {$port eq "D" && [regexp {\.first_stage(\[\d+\])?\$} [get_full_name $cell]]} {
        return synchronizer_input
      }
      return $data
    }
    if {[get_property $cell is_memory]} {
      return $data
    }
    return held_input
  }

  proc clock_name {end key} {
    set clock [get_property $end $key]
    return [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
  }

  # One entry per endpoint pin: kind, launch clock, capture clock
  proc endpoints_of {ends {path_delay_only 0}} {
    set result [dict create]
    foreach end $ends {
      if {$path_delay_only && ![$end is_path_delay]} {
        continue
      }
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      if {[dict exists $result $name]} {
        continue
      }
      set launch [clock_name $end startpoint_clock]
      set capture [clock_name $end endpoint_clock]
      dict set result $name [list [endpoint_kind $pin $launch $capture] $launch $capture]
    }
    return $result
  }

  proc find_ends {filters side unconstrained} {
    set options [list -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    if {$unconstrained} {
      lappend options -unconstrained
    }
    return [find_timing_paths {*}$filters {*}$options]
  }

  # Type, filters, flags, clock groups and the side an exception applies to
  proc parse_exception {command} {
    set type [lindex $command 0]
    set filters {}
    set flags {}
    set groups {}
    set words [lrange $command 1 end]
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      switch -- $word {
        -from - -rise_from - -fall_from - -to - -rise_to - -fall_to - -through - -rise_through - -fall_through {
          lappend filters $word [lindex $words [incr i]]
        }
        -setup - -hold - -rise - -fall {
          lappend flags $word
        }
        -asynchronous - -logically_exclusive - -physically_exclusive {
          lappend flags $word
        }
        -group {
          lappend groups [lindex $words [incr i]]
        }
        -name - -comment {
          incr i
        }
        -ignore_clock_latency - -reset_path - -start - -end - -allow_paths {
        }
        default {
          if {[string match -* $word]} {
            fail "no rule for option $word of $type"
          }
        }
      }
    }
    set side min_max
    if {$type eq "set_max_delay" || ("-setup" in $flags && "-hold" ni $flags)} {
      set side max
    } elseif {$type eq "set_min_delay" || ("-hold" in $flags && "-setup" ni $flags)} {
      set side min
    }
    return [list $type $filters $flags $groups $side]
  }

  # Traces on source and on every exception command
  # Each exception is kept as executed, with its objects resolved, and with the file and line it came from.
  # read_sdc evaluates its own file line by line, so those lines are found through the reader's line count.
  set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
    set_case_analysis}
  set ::files_read {}
  set ::executed {}

  proc note_source {command operation} {
    lappend ::files_read [file normalize [lindex $command end]]
  }

  proc note_exception {command operation} {
    set frame [info frame -2]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      set location [list [file normalize [dict get $frame file]] [dict get $frame line]]
    } else {
      set location [list [file normalize [info script]] $::sta::include_line]
    }
    lappend ::executed [list $command {*}$location]
  }

  # SDC AS SIGN-OFF READS IT
  # From the project's root, with clock_tree_built set, so that at_mean_arrival takes the path of a whole run.
  cd $root
  set ::clock_tree_built 1
  set ::sta_propagate_all_clocks 1
  set ::env(SIGNOFF_MODE) $mode
  set ::SIGNOFF_MODE $mode
  foreach {name value} $::env(EXCEPTION_VARS) {
    set ::env($name) $value
    set ::$name $value
  }

  # ONE FALSE PATH LEFT OUT
  # With EXCEPTION_SKIP, the process reads the SDC without that false path and prints the endpoints of its paths.
  # unset_path_exceptions splits the exception that it lifts into one exception per combination of its pins,
  # and runs out of memory on the readies' reset-arc false path (two flops, about 7,800 reset pins and as many
  # outputs, two ports).
  if {[info exists ::env(EXCEPTION_SKIP)]} {
    rename set_false_path read_false_path
    set ::skipped {}

    proc set_false_path {args} {
      set frame [info frame -1]
      if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
        set location [file normalize [dict get $frame file]]:[dict get $frame line]
      } else {
        set location [file normalize [info script]]:$::sta::include_line
      }
      if {$location eq "$::root/$::env(EXCEPTION_SKIP)"} {
        lappend ::skipped [linsert $args 0 set_false_path]
        return
      }
      uplevel 1 [linsert $args 0 read_false_path]
    }

    foreach sdc $::env(EXCEPTION_SDC) {
      read_sdc $sdc
    }
    if {[llength $::skipped] != 1} {
      fail "$::env(EXCEPTION_SKIP) was met [llength $::skipped] times in the SDC"
    }
    lassign [parse_exception [lindex $::skipped 0]] type filters flags groups side
    set covered [endpoints_of [find_ends $filters $side 1]]
    dict for {pin entry} $covered {
      puts "LIFTED [join [list $pin {*}$entry] \t]"
    }
    puts "LIFTED_COUNT [dict size $covered]"
    exit 0
  }

  trace add execution source enter note_source
  foreach command $exception_commands {
    trace add execution $command enter note_exception
  }
  foreach sdc $::env(EXCEPTION_SDC) {
    lappend ::files_read [file normalize $sdc]
    read_sdc $sdc
  }
  trace remove execution source enter note_source
  foreach command $exception_commands {
    trace remove execution $command enter note_exception
  }

  # LINES
  # Every command in every project file that was read must fall in a known class. Files outside the project
  # (the sign-off command's own Tcl) are not read here, and any exception that they set is still traced.
  proc commands_of {text file first} {
    set result {}
    set command ""
    set line $first
    foreach text_line [split $text \n] {
      if {$command eq ""} {
        set start $line
      }
      append command $text_line \n
      if {[info complete $command] && [string index $text_line end] ne "\\"} {
        set trimmed [string trim $command]
        if {$trimmed ne "" && [string index $trimmed 0] ne "#"} {
          lappend result [list $file $start [expr {$line}] $trimmed]
        }
        set command ""
      }
      incr line
    }
    if {[string trim $command] ne ""} {
      fail "$file:$start: incomplete command"
    }
    return $result
  }

  proc body_commands {command body file start} {
    set offset [string first $body $command]
    set lines [regexp -all {\n} [string range $command 0 $offset]]
    return [commands_of $body $file [expr {$start + $lines}]]
  }

  set ::classes {
    setting {set foreach if}
    source {source}
    clock {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
      set_propagated_clock}
    variation {set_timing_derate}
    port {set_input_delay set_output_delay set_driving_cell set_load set_input_transition}
    limit {set_max_transition set_max_capacitance set_max_fanout}
    exception {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
      set_case_analysis}
  }

  proc classify {entry} {
    lassign $entry file start end command
    set word ""
    regexp {^([\w:]+)(\s|$)} $command -> word
    set class ""
    dict for {name words} $::classes {
      if {$word in $words} {
        set class $name
      }
    }
    if {$class eq ""} {
      fail "$file:$start: cannot classify '[lindex [split $command \n] 0]'"
    }
    set entries [list [list $class {*}$entry]]
    if {$word in {foreach if} && [catch {llength $command}]} {
      fail "$file:$start: cannot read the bodies of '[lindex [split $command \n] 0]'"
    }
    if {$word eq "foreach"} {
      foreach inner [body_commands $command [lindex $command end] $file $start] {
        lappend entries {*}[classify $inner]
      }
    } elseif {$word eq "if"} {
      # Words after the condition: body, then elseif with its condition and body, or else and its body
      set words [lrange $command 2 end]
      while {[llength $words] > 0} {
        if {[lindex $words 0] eq "then"} {
          set words [lrange $words 1 end]
        }
        foreach inner [body_commands $command [lindex $words 0] $file $start] {
          lappend entries {*}[classify $inner]
        }
        set words [lrange $words 1 end]
        if {[lindex $words 0] eq "elseif"} {
          set words [lrange $words 2 end]
          continue
        }
        if {[lindex $words 0] eq "else"} {
          set words [lrange $words 1 end]
        }
        foreach inner [body_commands $command [lindex $words 0] $file $start] {
          lappend entries {*}[classify $inner]
        }
        break
      }
    }
    return $entries
  }

  set statements {}
  foreach file [lsort -unique $::files_read] {
    if {![string match $root/* $file]} {
      puts "LINE outside $file"
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach entry [commands_of $text $file 1] {
      foreach classified [classify $entry] {
        lappend statements $classified
        set place [string range [lindex $classified 1] [string length $root/] end]:[lindex $classified 2]
        puts "LINE [lindex $classified 0] $place"
      }
    }
  }

  # EXCEPTIONS AS READ
  # Each executed exception is matched to its statement, and named by file and first line.
  set exceptions {}
  foreach record $::executed {
    lassign $record command file line
    set id ""
    set text ""
    foreach statement $statements {
      lassign $statement class statement_file start end statement_text
      if {$class eq "exception" && $statement_file eq $file && $line >= $start && $line <= $end} {
        set id [string range $file [string length $root/] end]:$start
        set text [regsub -all {\s+} $statement_text " "]
      }
    }
    if {$id eq ""} {
      if {[string match $root/* $file]} {
        fail "$file:$line: [lindex $command 0] was executed but not found among the file's commands"
      }
      set id $file:$line
      set text [lindex $command 0]
    }
    lappend exceptions [list $id $command $text]
  }


  # PATH EXCEPTIONS
  # Covered endpoints are those of the paths that an exception matches. A max or min delay and a multicycle
  # path are found as they stand. A false path or clock group removes its paths, so it is lifted, its paths are
  # found with the unconstrained ones, and every path exception is put back as it was read. A false path of more
  # than a million pin combinations is counted instead by a process that reads the SDC without it.
  # Pin combinations that unset_path_exceptions makes of an exception
  proc combinations {filters} {
    set count 1
    foreach {key objects} $filters {
      set count [expr {$count * max(1, [llength $objects])}]
    }
    return $count
  }

  # Endpoints of a false path, from a process that reads the SDC without it
  proc lift_apart {id} {
    set log $::out/$::mode.[string map {/ _ : _} $id].log
    set ::env(EXCEPTION_SKIP) $id
    set status [catch {exec openroad -no_init -no_splash -threads 4 -exit $::script > $log 2>@1}]
    unset ::env(EXCEPTION_SKIP)
    set channel [open $log]
    set output [read $channel]
    close $channel
    set covered [dict create]
    set count -1
    foreach line [split $output \n] {
      if {[regexp {^LIFTED (.*)$} $line -> fields]} {
        lassign [split $fields \t] pin kind launch capture
        dict set covered $pin [list $kind $launch $capture]
      } elseif {[regexp {^LIFTED_COUNT (\d+)$} $line -> count]} {
      } elseif {[regexp {^FAIL (.*)$} $line -> message]} {
        fail "$id: $message"
      }
    }
    if {$status != 0 || $count != [dict size $covered]} {
      fail "$id: the process without it ended with status $status and $count endpoints, see $log"
    }
    return $covered
  }

  # Through eval, because OpenSTA looks for the SDC line in the caller's frame and cannot parse {*}.
  proc restore {} {
    foreach exception $::exceptions {
      set command [lindex $exception 1]
      if {[lindex $command 0] ne "set_case_analysis"} {
        eval $command
      }
    }
  }

  # Short description of an exception for the table
  proc object_names {objects} {
    set names [lmap object $objects {
      expr {[string match *_p_Clock $object] ? [get_name $object] : [get_full_name $object]}
    }]
    if {[llength $names] > 2} {
      return "[llength $names] pins such as [lindex $names 0]"
    }
    return [join $names ", "]
  }

  proc summary {command type flags filters} {
    if {$type eq "set_case_analysis"} {
      return "case [lindex $command 1] on [object_names [lindex $command end]]"
    }
    set text [dict get {set_max_delay "max delay" set_min_delay "min delay" set_false_path "false path"
      set_multicycle_path "multicycle path" set_clock_groups "clock groups"} $type]
    if {"-hold" in $flags && "-setup" ni $flags} {
      set text "hold $text"
    } elseif {"-setup" in $flags && "-hold" ni $flags} {
      set text "setup $text"
    }
    foreach {key objects} $filters {
      append text " [string map {-rise_ "rise " -fall_ "fall " - ""} $key] [object_names $objects]"
    }
    return $text
  }

  # An exception covers only paths through a flop's reset arc when its first through is only reset pins, or
  # when it starts only at input ports and its first through is only flop outputs, since a port reaches a flop
  # output through no other arc. Its data endpoints in one clock are counted apart and are no finding
  # (constraints notes, Reset arcs).
  proc only_pins {objects names} {
    foreach object $objects {
      if {![string match *_p_Pin $object] || [get_property $object is_port] ||
          [get_property $object lib_pin_name] ni $names} {
        return 0
      }
    }
    return 1
  }

  proc after_reset {type filters} {
    if {$type eq "set_case_analysis"} {
      return 0
    }
    set from_ports 0
    foreach {key objects} $filters {
      if {$key eq "-from"} {
        set from_ports 1
        foreach object $objects {
          if {![string match *_p_Port $object]} {
            set from_ports 0
          }
        }
      }
    }
    foreach {key objects} $filters {
      if {$key ne "-through"} {
        continue
      }
      return [expr {[only_pins $objects {RESET_B SET_B}] || ($from_ports && [only_pins $objects {Q}])}]
    }
    return 0
  }

  # TIMED ENDPOINTS
  set timed [dict size [endpoints_of [find_ends {} min_max 0]]]
  puts "TIMED $timed"
  set channel [open $out/$mode.tsv w]
  set coverage [dict create]
  set findings 0
  foreach exception $exceptions {
    lassign $exception id command text
    lassign [parse_exception $command] type filters flags groups side
    switch -- $type {
      set_max_delay - set_min_delay {
        set covered [endpoints_of [find_ends $filters $side 0] 1]
      }
      set_multicycle_path {
        set covered [endpoints_of [find_ends $filters $side 0]]
      }
      set_false_path {
        if {[combinations $filters] > 1000000} {
          set covered [lift_apart $id]
        } else {
          unset_path_exceptions {*}$flags {*}$filters
          set covered [endpoints_of [find_ends $filters $side 1]]
          restore
        }
      }
      set_clock_groups {
        unset_clock_groups {*}$flags -all
        set covered [dict create]
        foreach from $groups {
          foreach to $groups {
            if {$from ne $to} {
              set covered [dict merge $covered [endpoints_of [find_ends [list -from $from -to $to] min_max 1]]]
            }
          }
        }
        restore
      }
      set_case_analysis {
        # A constant removes the checks of the paths through it, so only constrained paths are counted.
        set value [lindex $command 1]
        set objects [lindex $command end]
        unset_case_analysis $objects
        set covered [endpoints_of [find_ends [list -through $objects] min_max 0]]
        set_case_analysis $value $objects
      }
    }

    set counts [dict create]
    set reset_started [after_reset $type $filters]
    dict for {pin entry} $covered {
      lassign $entry kind launch capture
      if {$reset_started && $kind eq "data_in_one_clock"} {
        set kind data_after_reset
      }
      dict incr counts $kind
      puts $channel [join [list $id $kind $launch $capture $pin] \t]
      if {$type ne "set_case_analysis" && $kind eq "data_in_one_clock" && $mode in $mission_modes} {
        puts "FINDING $id $pin $launch"
        incr findings
      }
    }
    puts "EXCEPTION $id $type $text"
    puts "SUMMARY $id [summary $command $type $flags $filters]"
    foreach kind $kinds {
      puts "COVER $id $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]"
    }
    dict set coverage $id [list $type $filters [lsort [dict keys $covered]]]
  }
  close $channel

  # Path exceptions of one from, through and to whose endpoints are the same
  dict for {first entry} $coverage {
    dict for {second other} $coverage {
      if {$first ne $second && [lindex $entry 0] ne "set_case_analysis" &&
          [lindex $entry 1] eq [lindex $other 1] &&
          [lindex $entry 2] eq [lindex $other 2]} {
        puts "SAME $first $second"
      }
    }
  }

  # Every lift must have been undone
  set again [dict size [endpoints_of [find_ends {} min_max 0]]]
  if {$again != $timed} {
    fail "$again timed endpoints after the exceptions were put back, $timed before"
  }
  exit 0
}

# MODES
# As signoff/lugworm.toml lists them, each with its SDC files and variables.
cd $root
if {![file readable $config]} {
  fail "cannot read $config"
}
set channel [open $config]
set lines [split [read $channel] \n]
close $channel

set modes {}
set mode ""
set pending ""
foreach line $lines {
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> table]} {
    if {$mode ne ""} {
      lappend modes $mode
    }
    set mode [expr {$table eq "mode" ? [dict create name "" sdc {} vars {}] : ""}]
    continue
  }
  if {$mode eq ""} {
    continue
  }
  append pending $line " "
  if {[regexp -all {\[} $pending] != [regexp -all {\]} $pending] ||
      [regexp -all "\{" $pending] != [regexp -all "\}" $pending]} {
    continue
  }
  set entry [string trim $pending]
  set pending ""
  if {$entry eq ""} {
    continue
  }
  if {![regexp {^(\w+)\s*=\s*(.*)$} $entry -> key value]} {
    fail "$config: cannot read '$entry' in a mode"
  }
  set strings {}
  foreach {match text} [regexp -all -inline {"([^"]*)"} $value] {
    lappend strings $text
  }
  switch -- $key {
    name {
      dict set mode name [lindex $strings 0]
    }
    sdc {
      dict set mode sdc $strings
    }
    vars {
      foreach {match name text} [regexp -all -inline {(\w+)\s*=\s*"([^"]*)"} $value] {
        dict lappend mode vars $name $text
      }
    }
    corners {
    }
    default {
      fail "$config: no rule for key '$key' in a mode"
    }
  }
}
if {$mode ne ""} {
  lappend modes $mode
}
if {[llength $modes] == 0} {
  fail "$config lists no mode"
}
foreach mode $modes {
  if {[dict get $mode name] eq "" || [llength [dict get $mode sdc]] == 0} {
    fail "$config: a mode has no name or no SDC"
  }
  foreach sdc [dict get $mode sdc] {
    if {![file readable $sdc]} {
      fail "mode [dict get $mode name]: $sdc is missing"
    }
  }
}
file mkdir $out

# MODE PROCESSES
# One at a time, each on four threads, so that a sign-off run beside it keeps its share of the machine.
set timed [dict create]
set cover [dict create]
set texts [dict create]
set summaries [dict create]
set same [dict create]
set findings {}
set failures {}
foreach mode $modes {
  set name [dict get $mode name]
  set ::env(EXCEPTION_MODE) $name
  set ::env(EXCEPTION_SDC) [dict get $mode sdc]
  set ::env(EXCEPTION_VARS) [dict get $mode vars]
  set ::env(ODB) $database
  set ::env(OUT) $out
  set status [catch {exec openroad -no_init -no_splash -threads 4 -exit $script > $out/$name.log 2>@1}]
  set channel [open $out/$name.log]
  set output [read $channel]
  close $channel
  set pairs {}
  foreach line [split $output \n] {
    if {[regexp {^TIMED (\d+)$} $line -> count]} {
      dict set timed $name $count
    } elseif {[regexp {^EXCEPTION (\S+) (\S+) (.*)$} $line -> id type text]} {
      dict set texts $id [list $type $text]
    } elseif {[regexp {^SUMMARY (\S+) (.*)$} $line -> id text]} {
      dict set summaries $id $text
    } elseif {[regexp {^COVER (\S+) (\S+) (\d+)$} $line -> id kind count]} {
      dict set cover $id $name $kind $count
    } elseif {[regexp {^SAME (\S+) (\S+)$} $line -> first second]} {
      lappend pairs [list $first $second]
    } elseif {[regexp {^FINDING (.*)$} $line -> finding]} {
      lappend findings "$name $finding"
    } elseif {[regexp {^FAIL (.*)$} $line -> message]} {
      lappend failures "mode $name: $message"
    }
  }
  dict set same $name $pairs
  if {$status != 0 || ![dict exists $timed $name]} {
    lappend failures "mode $name: the process ended with status $status, see $out/$name.log"
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

# TABLE
# Exceptions that cover the same endpoints in every mode share a row, and so do the modes in which an
# exception covers the same number of each kind.
set names [lmap mode $modes {dict get $mode name}]
set rows {}
set merged {}
foreach id [dict keys $cover] {
  if {$id in $merged} {
    continue
  }
  set members [list $id]
  foreach other [dict keys $cover] {
    if {$other eq $id || $other in $merged} {
      continue
    }
    set everywhere 1
    foreach name $names {
      if {[dict exists $cover $id $name] != [dict exists $cover $other $name] ||
          ([dict exists $cover $id $name] && [list $id $other] ni [dict get $same $name])} {
        set everywhere 0
      }
    }
    if {$everywhere} {
      lappend members $other
    }
  }
  lappend merged {*}$members
  set groups [dict create]
  foreach name $names {
    if {[dict exists $cover $id $name]} {
      dict lappend groups [dict get $cover $id $name] $name
    }
  }
  dict for {counts group} $groups {
    lappend rows [list $members $group $counts]
  }
}

# Kinds that no row has are left out of the table and named below it.
set shown {}
foreach kind $kinds {
  foreach row $rows {
    if {[dict get [lindex $row 2] $kind] > 0 && $kind ni $shown} {
      lappend shown $kind
    }
  }
}
set channel [open $out/exception_coverage.rst w]
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
puts $channel "   * - exception"
puts $channel "     - lines"
puts $channel "     - modes"
foreach kind $shown {
  puts $channel "     - [string map {_ " "} $kind]"
}
puts $channel "     - total"
foreach row $rows {
  lassign $row members group counts
  set places [lmap member $members {regsub {^constraints/} $member ""}]
  set total 0
  foreach kind $kinds {
    incr total [dict get $counts $kind]
  }
  set descriptions {}
  foreach member $members {
    if {[dict get $summaries $member] ni $descriptions} {
      lappend descriptions [dict get $summaries $member]
    }
  }
  puts $channel "   * - [join $descriptions ", "]"
  puts $channel "     - [join $places ", "]"
  puts $channel "     - [join $group ", "]"
  foreach kind $shown {
    puts $channel "     - [dict get $counts $kind]"
  }
  puts $channel "     - $total"
}
puts $channel ""
set hidden [lmap kind $kinds {expr {$kind in $shown ? [continue] : [string map {_ " "} $kind]}}]
if {[llength $hidden] > 0} {
  puts $channel "No exception covers an endpoint of kind [join $hidden ", "]."
}
close $channel

# FIGURES
# Sign-off counts each path exception in each mode, so the excepted total below adds every path exception's
# endpoints over the modes, and case analysis is given apart.
puts "Endpoints covered by each exception ($database, $config)"
puts [format "%-36s %-8s %8s  %s" exception mode covered kinds]
set excepted 0
set cased 0
foreach id [dict keys $cover] {
  foreach name $names {
    if {![dict exists $cover $id $name]} {
      continue
    }
    set total 0
    set parts {}
    dict for {kind count} [dict get $cover $id $name] {
      incr total $count
      if {$count > 0} {
        lappend parts "$kind $count"
      }
    }
    if {[lindex [dict get $texts $id] 0] eq "set_case_analysis"} {
      incr cased $total
    } else {
      incr excepted $total
    }
    puts [format "%-36s %-8s %8d  %s" [regsub {^constraints/} $id ""] $name $total [join $parts ", "]]
  }
}
set timed_total 0
foreach name $names {
  incr timed_total [dict get $timed $name]
  puts "timed endpoints $name [dict get $timed $name]"
}
puts "timed endpoints over the modes $timed_total"
puts "excepted endpoints over the modes $excepted (path exceptions, each counted in each mode)"
puts "endpoints under case analysis over the modes $cased"
puts "table in $out/exception_coverage.rst, endpoints in $out/MODE.tsv"

if {[llength $findings] > 0} {
  foreach finding $findings {
    puts "FINDING $finding"
  }
  set count [llength $findings]
  set where [join $mission_modes " or "]
  puts "FAIL exception coverage: $count data endpoints in one clock under an exception in $where"
  exit 1
}
puts "PASS exception coverage: no exception covers a data path in one clock in [join $mission_modes " or "]"
exit 0
