# Placement
source flow/lib.tcl
load_stage 3_pdn.odb

# Port buffers
# buffer_ports skips the inputs held by case analysis, so scan_mode and
# scan_en get theirs by hand.
buffer_ports -buffer_cell $port_buffer
foreach port {scan_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_input
}

# Clock inputs get a strong buffer at their pins, which drives the wire to
# the clock entry.
foreach port {clk_root pclk scan_clk} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $clock_input_buffer -net [[$bterm getNet] getName] -buffer_name ${port}_input \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# Global placement
# A first pass without pins, then the pins follow the cells within their
# edge spans, and a second pass places the cells against the pins, weighting
# the nets of critical paths. With the default step bound that pass diverged
# (GPL-0307) on the delay-mapped netlist.
set place_density 0.60
global_placement -skip_io -density $place_density
source flow/$design/pins.tcl
global_placement -density $place_density -routability_driven -timing_driven -max_phi_coef 1.03
global_connect

check_macros
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 4_place_global
write_db $build/4_place_global.odb

# Electrical and timing repair, then legalization
# Setup is repaired here on ideal clocks so that the tree and the router start
# from a netlist that nearly meets the root period. Hold waits for the tree.
# The scan enable reaches every scan flop, and the mode's case analysis would
# hide it from electrical repair, so it is freed here to get its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_vt_share

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
