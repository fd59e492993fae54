# Global and detailed routing
# This stage runs at the slow corner alone. Slew, capacitance and hold at
# each corner and mode were repaired on global routes just before it.
source flow/lib.tcl
set ::clock_tree_built 1
load_stage 7_groute.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build/reports/7_route_congestion.rpt

# Repair on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes -skip_buffer_removal
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 7_global_route
check_vt_share

# Fill
# Decaps and fillers go in before detailed routing, so the router sees them.
# Rows hold all three threshold flavours, and a gap takes a filler of its
# neighbours' implant, so every flavour of each fill cell is offered.
filler_placement [concat {*}[lmap cell $fill_cells {
  lmap tag $vt_tags { regsub {_L$} $cell _$tag }
}]]
global_connect
check_supplies

detailed_route -output_drc $build/reports/7_route_drc.rpt -verbose 1

# The kit's technology LEF has no antenna rules, so this check is a record of
# that rather than a repair.
check_antennas -report_file $build/reports/7_route_antennas.rpt

save_stage 7_route
