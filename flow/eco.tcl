# ECO round on the routed database, at the corner that FLOW_CORNERS names
# The rounds repair func hold at the fast corner, shift hold at the slow
# corner, and slew, capacitance, setup and hold in func at the slow corner,
# each on parasitics extracted from its own input.
source flow/lib.tcl
set ::clock_tree_built 1
set input $::env(ECO_IN)
set name $::env(ECO_OUT)
set sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : $sdc_func}]
load_stage $input.odb $sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
unset_dont_use [get_lib_cells $hold_buffers]
report_stage ${name}_before

# Cells before the edits
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental
source flow/$design/eco.tcl
detailed_placement
global_connect

# Nets of new, resized and moved cells
# Their old wires no longer reach the right pins, so they are removed and the
# incremental routers connect them again.
set touched {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set wires 0
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "ECO: [dict size $touched] nets touched, $wires wires removed"

# Some nets' guides do not restore exactly from the routed database
# (GRT-0304), and the incremental router then reports congestion that the
# detailed router resolves, so congestion does not stop the round.
global_route -end_incremental -allow_congestion
set routed [dict size $touched]

# Rows hold all three threshold flavours, and a gap takes a filler of its
# neighbours' implant, so every flavour of each fill cell is offered.
filler_placement [concat {*}[lmap cell $fill_cells {
  lmap tag $vt_tags { regsub {_L$} $cell _$tag }
}]]
global_connect
check_supplies
# A round with nothing to mend leaves the wiring as it is.
if {$routed} {
  detailed_route -output_drc $build/reports/${name}_drc.rpt
}
check_antennas -report_file $build/reports/${name}_antennas.rpt

save_stage $name
