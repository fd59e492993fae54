# Hold or setup repair on the built tree, at the corner that FLOW_CORNERS names
# The kit's hold buffers are barred from synthesis with the other fractional
# sizes. Hold repair may use them, since one gives the delay of several plain
# buffers in one site. Each pass keeps setup only at its own corner.
source flow/lib.tcl
set ::clock_tree_built 1
set input $::env(HOLD_IN)
set name $::env(HOLD_OUT)
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : $sdc_func}]
load_stage $input.odb $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold runs at the slow corner first, then at the fast corner, in func and
# then in shift, and a last slow pass repairs setup without removing
# buffers, so that the hold buffers stay.
unset_dont_use [get_lib_cells $hold_buffers]
if {$::env(REPAIR) eq "setup"} {
  repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes -skip_buffer_removal
} else {
  repair_timing -hold -hold_margin $hold_margin_ps -max_passes $repair_passes
}
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_vt_share

estimate_parasitics -placement
report_stage $name
save_stage $name
