read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist" &&
      [regexp {^(ring[0-9]+|ref[0-9]+)[./]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}

# NORTH BANK OFF THE CORE EDGE
set inst [dict get $banks ring2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 10 * $units}]
$inst setPlacementStatus LOCKED

# SOUTH BANK NOT MIRRORED
# Its outline is put back where it was, so only the orientation is wrong.
set inst [dict get $banks ring7]
set outline [$inst getBBox]
set x [$outline xMin]
set y [$outline yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus LOCKED

# CHANNEL BLOCKAGE REMOVED
# The widest blockage of the north row is its channel.
set north_bottom [[[dict get $banks ring0] getBBox] yMin]
set channel NULL
set widest 0
foreach blockage [$block getBlockages] {
  set rect [$blockage getBBox]
  if {[$rect yMin] == $north_bottom && [$rect getDX] > $widest} {
    set channel $blockage
    set widest [$rect getDX]
  }
}
odb::dbBlockage_destroy $channel

# PIXEL PIN ON THE WEST EDGE
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]
place_pin -pin_name s_pix_tvalid -layer Metal3 -location [list 0 $middle] -pin_size {0.6 0.3} -force_to_die_boundary

# CELLS OVER THE AREA BUDGET
# Unplaced sg13g2_buf_16 are added until cells and macros fill 55% of the core, past the 53% limit. The count
# follows the floorplan, since a fixed count stopped failing once clock gating made the cells smaller.
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set count [expr {int(ceil((0.55 * $core_area - $used) / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer area_fault_$index
}
puts "Area fault: $count sg13g2_buf_16 added"

write_db $::env(FAULTY_ODB)
