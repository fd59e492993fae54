# Floorplan and scan targets on a placed database, run by openroad
# usage: CHECK_DB=build/arabis_rng/4_place.odb openroad -exit scripts/floorplan_check.tcl

set design arabis_rng
set database $::env(CHECK_DB)

# Targets of the specification
set target_utilization 0.53
set utilization_tolerance 0.01
set target_aspect 2.0
set top_signal_layer M7
set target_chains 16
set pin_sides {
  in_* west qphase_in west
  rec_* east tap_* east qphase_out east
  apb_* north pclk north presetn north
  clk_root south rst_n south scan_* south
}

set failures 0
proc result {ok what detail} {
  global failures
  if {!$ok} { incr failures }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what: $detail"
}

source flow/$design/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Flow settings
result [expr {abs($aspect_ratio - $target_aspect) < 1e-6}] "setting aspect_ratio" $aspect_ratio
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach name {signal_layers clock_layers} {
  set highest [lindex [split [set $name] -] end]
  result [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level}] "setting $name" \
    "[set $name], at most $top_signal_layer"
}
result [expr {$scan_chains == $target_chains}] "setting scan_chains" $scan_chains

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($die_aspect - $target_aspect) < 0.001}] "outline" \
  [format "die %.3f x %.3f um, %.4f:1, long side west to east" [um [$die dx]] [um [$die dy]] $die_aspect]

# Starting utilization
# Cells from synthesis and macros over the core, as recorded at the floorplan.
set cell_area [odb::dbDoubleProperty_find $block start_cell_area]
set macro_area [odb::dbDoubleProperty_find $block start_macro_area]
if {$cell_area eq "NULL" || $macro_area eq "NULL"} {
  result 0 "starting utilization" "the database holds no starting areas"
} else {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {([$cell_area getValue] + [$macro_area getValue]) / $core_area}]
  result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] "starting utilization" \
    [format "%.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# Macros, orientation and keep-outs
set halo [ord::microns_to_dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 12}] "macro count" [llength $macros]
set bad_orient {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY}} { lappend bad_orient "[$macro getName] [$macro getOrient]" }
}
result [expr {![llength $bad_orient]}] "macro orientation" \
  [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "all R0 or MY"}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$box xMax] > [$keepout xMin] - $halo
        && [$box yMin] < [$keepout yMax] + $halo && [$box yMax] > [$keepout yMin] - $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result [expr {![llength $intruders]}] "macro keep-outs" \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside, such as [lrange $intruders 0 2]" : "no cell within $macro_halo um of a macro"}]

# Pin sides
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  incr counted
  set side [side_of $bterm]
  if {$wanted eq "" || $side ne $wanted} { lappend misplaced "$name on $side, expected $wanted" }
}
result [expr {![llength $misplaced]}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 4] {, }]" : "$counted pins on their edges"}]
set clock_box [[$block findBTerm clk_root] getBBox]
set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
result [expr {$offset <= [ord::microns_to_dbu 1.0]}] "clk_root position" \
  [format "%.3f um from the middle of the south edge" [expr {$offset / [$block getDbUnitsPerMicron]}]]

# Routing layers
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getGeometry] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
result [expr {![llength $high]}] "signal layers" \
  [expr {[llength $high] ? "[llength $high] nets above $top_signal_layer, such as [lrange $high 0 2]" : "pins and wires on M1 to $top_signal_layer"}]

# Scan chains
# Each chain is traced from its scan_in port through buffers and lockup
# latches to its scan_out port. The successors of a net are the scan inputs,
# lockup latches and output ports that it reaches through buffers.
proc successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list scan $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return $found
}
set scan_flops {}
set unstitched 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set scan_flops [$inst getName] 0
  if {[[$inst findITerm SI] getNet] eq "NULL"} { incr unstitched }
}
if {![dict size $scan_flops]} {
  result 0 "scan chains" "the database has no scan flops"
} elseif {$unstitched == [dict size $scan_flops]} {
  puts "NOT CHECKED scan chains: [dict size $scan_flops] scan flops, none stitched yet (database before the scan stage)"
} else {
  set chains 0
  set lengths {}
  set problems {}
  for {set index 0} {$index < $target_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL"} {
      set next [successors $net]
      if {[llength $next] != 1} {
        lappend problems "chain $index forks or stops after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {$kind eq "scan"} {
        incr length
        dict incr scan_flops [$object getName]
        set net [[$object findITerm QN] getNet]
      } else {
        set net [[$object findITerm Q] getNet]
      }
    }
    if {$end eq "scan_out\[$index\]"} {
      incr chains
      lappend lengths $length
    } elseif {$end ne ""} {
      lappend problems "scan_in\[$index\] ends at $end"
    }
  }
  set missing [llength [lmap {name count} $scan_flops { expr {$count == 0 ? $name : [continue]} }]]
  set repeated [llength [lmap {name count} $scan_flops { expr {$count > 1 ? $name : [continue]} }]]
  if {$missing} { lappend problems "$missing scan flops on no chain" }
  if {$repeated} { lappend problems "$repeated scan flops on several chains" }
  result [expr {$chains == $target_chains && ![llength $problems]}] "scan chains" \
    "$chains of $target_chains from scan_in to scan_out, lengths [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "none"}][expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
