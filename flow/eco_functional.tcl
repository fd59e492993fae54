# Functional ECO on a finished database: the edits of flow/eco_patch.py,
# the dead logic swept, the new cells placed with every other cell held
# and the touched nets left unrouted for the ECO route
source flow/lib.tcl
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
set name $::env(ECO_OUT)
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

# Cells before the edits
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# Edits
set touched_nets [dict create]
set new_cells {}
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} { dict set touched_nets [$net getName] $net }
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { stage_error "ECO: no net $name" }
  return $net
}
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { stage_error "ECO: net $name exists already" }
  touch [odb::dbNet_create $block $name]
}
proc eco_cell {name master_name} {
  global db block new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { stage_error "ECO: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { stage_error "ECO: $name could not be created" }
  lappend new_cells $inst
}
proc eco_connect {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { stage_error "ECO: $inst_name has no pin $pin" }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}
proc eco_rewire {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { stage_error "ECO: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}
source $patch
puts "ECO: [llength $new_cells] cells added"

# Dead logic
# A combinational cell none of whose outputs has a load is removed, starting
# from the drivers of the nets that lost a load, until none is left.
# Registers stay, since the clock tree and the scan chains are frozen.
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { return 0 }
  }
  return [expr {$outputs > 0}]
}
proc drivers {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend result [$iterm getInst] }
  }
  return $result
}
set removed {}
set candidates {}
dict for {net_name net} $touched_nets {
  lappend candidates {*}[drivers $net]
}
while {[llength $candidates]} {
  set inst [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  if {[lsearch -exact $new_cells $inst] >= 0 || ![is_dead $inst]} continue
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    touch $net
    if {![$iterm isOutputSignal]} { lappend inputs $net }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    lappend candidates {*}[drivers $net]
  }
}
puts "ECO: [llength $removed] dead cells removed"
set out [open $build/reports/${name}_removed.txt w]
puts $out [join $removed \n]
close $out

# Placement
# Each new cell starts at the mean of the placed cells on its nets, a chain
# of new cells taking the places of the cells before it, and the detailed
# placer moves only the new cells.
foreach pass {1 2 3} {
  foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    set count 0
    set x 0
    set y 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        set box [$other_inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} { stage_error "ECO: [$inst getName] has no placed neighbour" }
}

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set key [$inst getName]
  if {![dict exists $placed_before $key]} continue
  lassign [dict get $placed_before $key] master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts "ECO: $key moved or changed"
  }
}
if {$moved} { stage_error "ECO: $moved cells of the start database moved" }
global_connect
check_supplies

# Guides and wires
# The changed nets get guides from the incremental global route and lose
# their wires, which flow/eco_route.tcl routes after the repair rounds.
global_route -end_incremental -allow_congestion
set unrouted 0
dict for {net_name net} $touched_nets {
  if {[$block findNet $net_name] eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr unrouted
}
puts "ECO: $unrouted nets to route"
odb::dbBoolProperty_create $block eco_edited 1
save_stage $name
