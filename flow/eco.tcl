# ECO round on the routed database, at the corner and in the mode that
# FLOW_CORNERS and ECO_SDC name
# The rounds check func hold at the fast corner, shift hold at the slow
# corner, and slew, capacitance, setup and hold in func at the slow corner,
# each on parasitics extracted from its own input. A round with nothing to
# mend passes its database on unchanged.
source flow/lib.tcl
set ::clock_tree_built 1
set input $::env(ECO_IN)
set name $::env(ECO_OUT)
set sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : $sdc_func}]
read_views
read_db $build/$input.odb
set_wire_estimates
set_dont_use $dont_use

# Parasitics
# They are extracted as the sign-off run extracts them. The technology LEF
# gives the cuts no resistance, so each takes the kit's via resistance, and
# the SPEF is written and read back. With the parasitics left in place after
# extract_parasitics, the trial-9 rounds read the quarter tree at 227 ps at
# SS, where the estimate and the trial-8 sign-off run read about 350 ps.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/objects/$name.spef
read_spef $build/objects/$name.spef

# Constraints
# The port budgets count from the mean clock arrival, which the SDC reads
# when it is loaded, so it comes after the parasitics.
read_constraints $sdc
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells $hold_buffers]
report_stage ${name}_before

# Misses on extracted parasitics
set block [ord::get_db_block]
set slow [expr {"slow" in $::env(FLOW_CORNERS)}]
set shift [expr {$sdc eq $sdc_shift}]
set last [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]
# Hold read here came within 5 ps of the sign-off run on trial-9 (+0.7
# against -3.85 ps in shift at SS, +3.9 against +3.9 ps in func at FF), so
# hold is mended to a 5 ps margin.
set eco_hold_margin 5.0
set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
if {!$shift} { unset_case_analysis [get_ports {scan_en scan_in*}] }
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {!$shift} { set_case_analysis 0 [get_ports {scan_en scan_in*}] }
set needed [expr {$hold_slack < $eco_hold_margin || ($slow && !$shift && ($setup_slack < 0 || $electrical > 0))}]
puts [format "ECO: hold %.1f ps, setup %.1f ps, %d slew and capacitance misses" $hold_slack $setup_slack $electrical]

# Edits
# Each round leaves the nets that it changed unrouted, and the last round
# routes the block again if any round changed it.
set edited [expr {[odb::dbBoolProperty_find $block eco_edited] ne "NULL"}]
if {$needed} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  source flow/$design/eco.tcl
  detailed_placement
  global_connect
  set touched 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr touched
    }
  }
  puts "ECO: $touched pins of new, resized or moved cells"
  if {$touched && !$edited} {
    odb::dbBoolProperty_create $block eco_edited 1
    set edited 1
  }
}
if {!$last || !$edited} {
  if {!$edited} { puts "ECO: nothing to mend" }
  save_stage $name
  exit
}

# Rerouting
# The detailed router rebuilds every net of the block, and wires left in
# place only stand in its way (a million violations a third of the way
# through an ECO pass on trial-8), so every signal wire is removed and the
# whole block is routed again on new global routes.
remove_fillers
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion

# Rows hold all three threshold flavours, and a gap takes a filler of its
# neighbours' implant, so every flavour of each fill cell is offered.
filler_placement [concat {*}[lmap cell $fill_cells {
  lmap tag $vt_tags { regsub {_L$} $cell _$tag }
}]]
global_connect
check_supplies
detailed_route -output_drc $build/reports/${name}_drc.rpt -verbose 1
check_antennas -report_file $build/reports/${name}_antennas.rpt
odb::dbProperty_destroy [odb::dbBoolProperty_find $block eco_edited]

save_stage $name
