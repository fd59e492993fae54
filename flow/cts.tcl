# Clock tree and timing repair
source flow/lib.tcl
load_stage 5_scan.odb

source flow/$design/clock.tcl
global_connect
detailed_placement

# Timing on the built tree
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 6_cts_tree
report_cts -out_file $build/reports/6_cts_tree.cts.rpt
report_clock_latency -include_internal_latency -digits 1 > $build/reports/6_cts_tree.latency.rpt
report_clock_skew -digits 1 >> $build/reports/6_cts_tree.latency.rpt
report_clock_arrivals $build/reports/6_cts_tree.arrivals.rpt
write_db $build/6_cts_tree.odb

# Setup repair at the slow corner
# Hold follows in hold.tcl, one corner a session.
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_vt_share

estimate_parasitics -placement
report_stage 6_cts
report_clock_latency -include_internal_latency -digits 1 > $build/reports/6_cts.latency.rpt
report_clock_skew -digits 1 >> $build/reports/6_cts.latency.rpt
report_clock_arrivals $build/reports/6_cts.arrivals.rpt
save_stage 6_cts_setup
