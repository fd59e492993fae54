# Hold repair on the built tree, at the corner that FLOW_CORNERS names
# The kit's hold buffers are barred from synthesis with the other fractional
# sizes. Hold repair may use them, since one gives the delay of several plain
# buffers in one site. The repair keeps setup at this corner; the slow pass
# runs last, so its setup check is the binding one.
source flow/lib.tcl
set ::clock_tree_built 1
set input $::env(HOLD_IN)
set name $::env(HOLD_OUT)
load_stage $input.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin_ps -max_passes $repair_passes
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_vt_share

estimate_parasitics -placement
report_stage $name
save_stage $name
