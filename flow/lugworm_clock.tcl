set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

source [file dirname [info script]]/lugworm_clock_procs.tcl

# LEAVES
# The builder gives a leaf under a clock gate the tree's buffer, sg13g2_buf_16, for four or five flops. A leaf
# that drives only flops over at most 250 um of wire (half-perimeter of its net) takes sg13g2_buf_8, which holds
# the slew there for eight clock pins. A longer leaf, or one that also drives a clock gate and so the root of the
# gate's own tree, takes sg13g2_buf_16.
set short_leaf_um 250.0
set resized [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
    if {[$iterm isInputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      lappend loads [expr {[string match sg13g2_slgcp* $master] ? "gate" : ([string match sg13g2_buf* $master] ? "buffer" : "flop")}]
    }
  }
  set loads [lsort -unique $loads]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
  set master [[$inst getMaster] getName]
  if {$loads eq "flop" && $span <= $short_leaf_um} {
    set size sg13g2_buf_8
  } elseif {"gate" in $loads || $loads eq "flop"} {
    set size sg13g2_buf_16
  } else {
    continue
  }
  if {$master eq $size} {
    continue
  }
  replace_cell [get_cells [$inst getName]] $size
  dict incr resized $size
}
puts "Clock leaves resized: $resized"
estimate_parasitics -placement

# ROOT BUFFER
# core_clk gets a buffer at its port that drives the trunk, so that the root delays and the macro branch below
# split on a short net and each chain's load stays put while the other is built.
set core_port_net [get_nets [[[$block findBTerm core_clk] getNet] getName]]
set core_loads [get_pins -of_objects $core_port_net -filter "direction == input"]
set root_location [clock_driver_location $core_port_net]
set core_root [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name $core_port_net] -load_pins $core_loads \
  -location $root_location -buffer_name core_clk_root -net_name core_clk_trunk]

# MACRO BRANCH
# The macros hang on a branch of their own from the root of core_clk, so that A_CLK arrives ahead of the bank's
# capture flops on the 6.5 ns read path. The branch is drawn here rather than by the builder, because a second
# clock_tree_synthesis in one session stops at CTS-0065. A trunk runs from the port to the middle of the macro
# rows, splits west and east, then north and south to the middle macro of each group of three, and each macro
# has a leaf buffer in front of its clock pins.
proc clock_branch_buffer {name location input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {round([lindex $location 0] * $units)}] [expr {round([lindex $location 1] * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

set macro_pins {}
set groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set outward [expr {[$pin_box yMin] <= [[$inst getBBox] yMin] ? -1.0 : 1.0}]
  set x [expr {[$pin_box xMin] / double($units)}]
  set y [expr {[$pin_box yMin] / double($units)}]
  dict lappend groups $outward [list $x $y $inst]
  lappend macro_pins [get_pins [$inst getName]/A_CLK]
}

set xs {}
set ys {}
dict for {outward members} $groups {
  foreach member $members {
    lappend xs [lindex $member 0]
    lappend ys [lindex $member 1]
  }
}
set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

# Trunk, a buffer every CTS_BUF_DISTANCE along the way
set step $::env(CTS_BUF_DISTANCE)
lassign $root_location x y
set trunk [$block findNet [get_full_name $core_port_net]]
set index 0
set points {}
for {set along $step} {$along < abs($center_x - $x)} {set along [expr {$along + $step}]} {
  lappend points [list [expr {$x + $along * ($center_x > $x ? 1 : -1)}] $y]
}
for {set along $step} {$along < abs($center_y - $y)} {set along [expr {$along + $step}]} {
  lappend points [list $center_x [expr {$y + $along * ($center_y > $y ? 1 : -1)}]]
}
set trunk [clock_branch_buffer core_clk_macro_root $root_location $trunk]
foreach point $points {
  set trunk [clock_branch_buffer core_clk_macro_trunk_[incr index] $point $trunk]
}
set trunk [clock_branch_buffer core_clk_macro_center [list $center_x $center_y] $trunk]

# Halves, groups and leaves
foreach side {west east} {
  set quarters {}
  dict for {outward members} $groups {
    set half {}
    foreach member [lsort -real -index 0 $members] {
      if {($side eq "west") == ([lindex $member 0] < $center_x)} {
        lappend half $member
      }
    }
    dict set quarters $outward $half
  }
  set half_x [expr {([lindex [lindex [dict get $quarters -1.0] 1] 0] + [lindex [lindex [dict get $quarters 1.0] 1] 0]) / 2.0}]
  set middle [clock_branch_buffer core_clk_macro_${side}_middle [list [expr {($center_x + $half_x) / 2.0}] $center_y] $trunk]
  set half_net [clock_branch_buffer core_clk_macro_$side [list $half_x $center_y] $middle]
  dict for {outward members} $quarters {
    lassign [lindex $members 1] group_x group_y
    set row [expr {$outward < 0 ? "north" : "south"}]
    set group_net [clock_branch_buffer core_clk_macro_${side}_$row [list $group_x [expr {$group_y + 20.0 * $outward}]] $half_net]
    foreach member $members {
      lassign $member pin_x pin_y inst
      set leaf [clock_branch_buffer [$inst getName]_clock [list $pin_x [expr {$pin_y + 8.0 * $outward}]] $group_net]
      foreach pin {A_CLK A_BIST_CLK} {
        [$inst findITerm $pin] connect $leaf
      }
    }
  }
}
set_propagated_clock [all_clocks]

# FANOUT
# With a buffer every 200 um the builder joins some branches straight to a root net, up to 32 loads on one net.
# Loads above the kit's limit of 8 are split by position into groups of 8, each behind a buffer of its own.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y [$iterm getName]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set pins {}
    set x 0.0
    set y 0.0
    foreach load $group {
      lappend pins [get_pins [lindex $load 2]]
      set x [expr {$x + [lindex $load 0] / double($units) / [llength $group]}]
      set y [expr {$y + [lindex $load 1] / double($units) / [llength $group]}]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins -location [list $x $y] \
      -buffer_name [$net getName]_split -net_name [$net getName]_split
  }
}

# ROOT DELAYS
# core_clk and bus_clk get a delay at their roots that brings the mean arrival at their registers to the
# insertion delay at the slow corner. tck is asynchronous and keeps the builder's tree. core_clk shares its root
# delay with the macro branch up to the earlier of the two targets, and the branch that needs more gets the rest
# on its own side of the root buffers.
# The tree is built 0.4 ns short of the 3.0 ns insertion delay, and the global-route stage adds the rest near the
# ports. With clock wires estimated as Metal4, the global routes put the registers' mean 0.07 to 0.39 ns later
# than placement did (run 08), and delay can only be added there.
set insertion [expr {3.0 - 0.4}]

# The macros' clock-to-output is 6.8 ns at the slow corner and binds the bank's read path, while their inputs
# have over 4 ns to spare, so the macro branch runs 1.0 ns ahead.
set macro_advance 1.0
set macro_target [expr {$insertion - $macro_advance}]

set register_loads [get_pins [get_full_name $core_root]/A]
set macro_loads [get_pins core_clk_macro_root/A]
set common_net [get_nets -of_objects $register_loads]
set register_need [expr {$insertion - [clock_register_mean core_clk]}]
set macro_need [expr {$macro_target - [clock_mean_arrival $macro_pins]}]
if {$register_need <= $macro_need} {
  clock_add_delay $common_net [get_pins -of_objects $common_net -filter "direction == input"] $insertion \
    {clock_register_mean core_clk} core_clk
} else {
  clock_add_delay $common_net [get_pins -of_objects $common_net -filter "direction == input"] $macro_target \
    [list clock_mean_arrival $macro_pins] core_clk
}

clock_add_delay [get_nets -of_objects $register_loads] $register_loads $insertion {clock_register_mean core_clk} \
  core_clk_registers
clock_add_delay [get_nets -of_objects $macro_loads] $macro_loads $macro_target [list clock_mean_arrival $macro_pins] \
  core_clk_macros

set bus_port_net [get_nets [[[$block findBTerm bus_clk] getNet] getName]]
clock_add_delay $bus_port_net [get_pins -of_objects $bus_port_net -filter "direction == input"] \
  $insertion {clock_register_mean bus_clk} bus_clk

# BALANCE
# Legalizing spreads the chains over a few microns and moves each mean by up to some 40 ps. The earlier of
# core_clk and bus_clk then gets one more step, because the two are timed as synchronous, and the macro branch
# follows core_clk.
detailed_placement
set core_mean [clock_register_mean core_clk]
set bus_mean [clock_register_mean bus_clk]
if {$bus_mean > $core_mean} {
  clock_add_delay [get_nets -of_objects $register_loads] $register_loads $bus_mean {clock_register_mean core_clk} \
    core_clk_balance
} else {
  clock_add_delay $bus_port_net [get_pins -of_objects $bus_port_net -filter "direction == input"] $core_mean \
    {clock_register_mean bus_clk} bus_clk_balance
}
clock_add_delay [get_nets -of_objects $macro_loads] $macro_loads [expr {[clock_register_mean core_clk] - $macro_advance}] \
  [list clock_mean_arrival $macro_pins] core_clk_macros_balance

detailed_placement
global_connect
foreach {clock measure} [list core_clk {clock_register_mean core_clk} core_clk_macros \
  [list clock_mean_arrival $macro_pins] bus_clk {clock_register_mean bus_clk}] {
  puts [format "Clock %s: %.3f ns placed" $clock [{*}$measure]]
}

# TIMING REPAIR
# The port budgets count from the mean arrival at the registers, so the constraints are read again on the
# built tree before repair.
set ::clock_tree_built 1
source [file dirname [info script]]/../constraints/lugworm_flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
