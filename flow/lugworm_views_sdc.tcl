set mode $::env(VIEWS_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
read_db $::env(VIEWS_FROM)/final.odb

# CORNERS
# The port budgets take the register nearest the mean clock arrival at both sign-off corners, so that one
# reference pin serves the slow and the fast analysis alike.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_spef -corner slow $::env(VIEWS)/lugworm_slow.spef
read_spef -corner fast $::env(VIEWS)/lugworm_fast.spef

# CONSTRAINTS
set ::clock_tree_built 1
source constraints/lugworm_$mode.sdc
set_propagated_clock [all_clocks]

# RESOLVED COPY
set written $::env(VIEWS)/lugworm_$mode.sdc.written
write_sdc -no_timestamp -digits 4 $written
set input [open $written]
set text [read $input]
close $input
file delete $written

set output [open $::env(VIEWS)/lugworm_$mode.sdc w]
puts $output "# Mode $mode of lugworm, written by make views (flow/lugworm_views_sdc.tcl) from final.odb and"
puts $output "# constraints/lugworm_$mode.sdc, with every port budget resolved against its reference register."
puts -nonewline $output $text
close $output
