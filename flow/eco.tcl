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
# They come from flow/extract.tcl, run on this round's input just before.
# Read from the SPEF, the quarter tree reads about 350 ps at SS as in the
# sign-off run, where the parasitics left in place by extract_parasitics
# read 227 ps on trial-9.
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

# Registers far out on an upper tree net
# The tree builder can hang a register on a net one level above the leaves,
# far from that net's driver. In run r12-1 search_record_taken_reg sat 76 um
# from its driver and read 68 ps of clock slew at TT, against 60 ps. Such a
# register moves to the leaf net of its tree whose driver is nearest, and
# both nets are routed again. Registers that the tree stage hangs on upper
# nets itself stand within a few microns of the driver.
set far_limit_um 40.0
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} { dict lappend leaves $tree $inst }
}
set far_sinks {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_\d+_\d+__f_(.+)$} [$inst getName] -> tree] || ![dict exists $leaves $tree]} continue
  lassign [$inst getLocation] driver_x driver_y
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock] || [regexp {^(BUF|INV|CKINV|HB)} [[$sink getMaster] getName]]} continue
    lassign [$sink getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit_um * $dbu} continue
    set nearest ""
    foreach leaf [dict get $leaves $tree] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    lappend far_sinks $iterm [[$nearest findITerm Y] getNet]
    puts [format "ECO: %s moves from %s to %s, %.1f um away" [$sink getName] [[$iterm getNet] getName] \
      [[[$nearest findITerm Y] getNet] getName] [expr {double($nearest_distance) / $dbu}]]
  }
}

set needed [expr {[llength $far_sinks] || $hold_slack < $eco_hold_margin || ($slow && !$shift && ($setup_slack < 0 || $electrical > 0))}]
puts [format "ECO: hold %.1f ps, setup %.1f ps, %d slew and capacitance misses" $hold_slack $setup_slack $electrical]

# Edits
# Each round leaves the nets that it changed unrouted. If any round changed
# the block, the last round (ECO_ROUTE=1) puts the fill back, and
# flow/eco_route.tcl routes those nets.
set edited [expr {[odb::dbBoolProperty_find $block eco_edited] ne "NULL"}]
if {$needed} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -start_incremental
  set touched 0
  foreach {iterm leaf_net} $far_sinks {
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    foreach net [list $old_net $leaf_net] {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    incr touched
  }
  source flow/$design/eco.tcl
  detailed_placement
  global_connect
  # The incremental global router gives the changed nets new guides, which
  # the database keeps for the last round. On trial-8 it stopped on
  # congestion (GRT-0116) after some guides did not restore from the
  # database, so congestion does not stop the round.
  global_route -end_incremental -allow_congestion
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

# Fill for the route
# Fill goes back in before the route, since the edits removed it. Rows hold
# all three threshold flavours, and a gap takes a filler of its neighbours'
# implant, so every flavour of each fill cell is offered. flow/eco_route.tcl
# routes the result in sessions of its own.
remove_fillers
filler_placement [concat {*}[lmap cell $fill_cells {
  lmap tag $vt_tags { regsub {_L$} $cell _$tag }
}]]
global_connect
check_supplies
save_stage $name

