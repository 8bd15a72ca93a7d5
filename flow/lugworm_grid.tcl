# SUPPLY NETS
# global_connect passes over dont-touch cells, so the test-mode anchors are released once buffer removal is over.
unset_dont_touch [get_cells {u_test.u_test_mode_buffer u_test.u_scan_enable_gate}]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 runs north to south. Its straps stand at a pitch of one fifth of the tap spacing so that each of the
# five supply taps per rail, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the length, lands on a strap pair.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set length [expr {([$die xMax] - [$die xMin]) / double($units)}]
set tap_spacing [expr {$length / 5.0}]
set strap_pitch [expr {$tap_spacing / 5.0}]
set strap_width 8.0
set strap_spacing 4.0
set core_left [expr {[[$block getCoreArea] xMin] / double($units)}]
set first_strap [expr {$tap_spacing / 2.0 - $strap_width - $strap_spacing / 2.0}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {fmod($first_strap, $strap_pitch) - $core_left}] -extend_to_core_ring

# Metal4 and Metal5 straps carry the current between the TopMetal1 straps. With the Metal1 rails alone the static
# drop reached 14% between taps.
add_pdn_stripe -grid core_grid -layer Metal4 -width 2.0 -spacing 2.0 -pitch 38.4 -offset 20.0
add_pdn_stripe -grid core_grid -layer Metal5 -width 10.0 -spacing 2.0 -pitch 48.0 -offset 20.0
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# MACRO GRID
# The banks' supply pins run upright on Metal4: VDD! along the bottom 38 um, VDDARRAY! above it and VSS! over the
# full height. Metal5 straps of 10 um per rail cross them over the whole macro and join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -halo {2 2 2 2}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 10.0 -spacing 2.0 -pitch 40.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
