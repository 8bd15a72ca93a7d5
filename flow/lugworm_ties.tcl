set block [ord::get_db_block]

# SHARED TIES ON MACRO PINS
# The floorplan gives every constant load a tie cell of its own, and 780 of them each drive one macro pin. The
# ties on one macro's pins of one value are shared in groups of up to 8 pins in order along the edge, the
# kit's fanout limit, and the ties left without a load are removed.
set fanout 8
set groups [dict create]
foreach tie [$block getInsts] {
  set master [[$tie getMaster] getName]
  if {$master ne "sg13g2_tiehi" && $master ne "sg13g2_tielo"} {
    continue
  }
  set net [[lindex [$tie getITerms] 0] getNet]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [lindex $loads 0]
  set key [list [[$pin getInst] getName] $master]
  dict lappend groups $key [list [[$pin getBBox] xMin] $pin $tie $net]
}

set before 0
set removed 0
dict for {key members} $groups {
  set members [lsort -integer -index 0 $members]
  incr before [llength $members]
  for {set first 0} {$first < [llength $members]} {incr first $fanout} {
    set group [lrange $members $first [expr {$first + $fanout - 1}]]
    set kept_net [lindex [lindex $group 0] 3]
    foreach member [lrange $group 1 end] {
      lassign $member x pin tie net
      $pin disconnect
      $pin connect $kept_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
if {$before == 0} {
  error "no tie cell found on a macro pin"
}
puts "Macro pin ties: $before before, [expr {$before - $removed}] after sharing"
