# ECO mend: the detailed router of the ECO database repairs what the held
# route left
# The held route (flow/eco_held_route.tcl) routes the open nets in a scratch
# session where the kept wires are special wiring, and that session's check
# does not see every violation against special wiring: on run rel-1.1 it
# reported none of the 205 corner spacings and two shorts that sign-off
# found between new wires and kept ones (runs/eco_1_1.rst). Checking the new
# wires in the ECO database and routing their nets again in further scratch
# runs did not converge (run eco11-3: the open nets went 803, 221, 152 and
# 123 in four runs, and the runs let 162 kept nets go).
# This stage gives the repair to the detailed router of the ECO database
# itself, which sees every wire as it is:
#   1. the nets that differ from version 1.0's (flow/eco_mend_nets.py on
#      the two DEFs), and the box of their wiring
#   2. every other net that has wires, and so has them as version 1.0 has
#      them, gets the FIXED wire type (flow/eco_wire_type.tcl): the router
#      checks a fixed net's wires but does not rip them up. In run eco11-4,
#      without this step, the router's sweeps changed the wires of about 490
#      kept nets, which the frozen check counts as rerouted. The type has to
#      be set before the router's first command in the session (the check
#      in 3): the router reads it only when it first loads a net, and in a
#      trial that set it after the check the router wrote every kept net
#      again as if the type had not been set.
#   3. the router's checker over that box on two GCell grids (1.9 and
#      2.4 um); a marker counts when both report it, since the checker also
#      reports false markers at the edges of its tiles (on rel-1.1's
#      database: 388 markers on the route's own grid in the patch's box, 200
#      on both of the other grids, which are sign-off's)
#   4. in each marker, the nets that differ from version 1.0 lose their
#      wires; where none of its nets does, all of its nets do. A net with a
#      nondefault rule (the clock tree's) keeps its wires.
#   5. the router's step commands (kept by the router for its own
#      development and left out of its help, as in flow/eco_route.tcl): one
#      sweep in rip-up mode 3, which routes the open nets around the others,
#      then sweeps in mode 0, which route again the nets in violations that
#      are not fixed, until none is left
#   6. the fixed nets get the ROUTED type again, and the DEFs before and
#      after the stage must show each of them with the same wiring.
# On a failure after the router, the database is written as NAME_failed.odb
# for the record.
source flow/lib.tcl
source flow/eco_wire_type.tcl
source flow/eco_mend_lib.tcl
set input $::env(ECO_IN)
set name $::env(ECO_OUT)
set start_def $::env(ECO_START_DEF)
set objects $build/objects
read_db $build/$input.odb
set block [ord::get_db_block]

proc mend_fail {message} {
  global build name
  write_db $build/${name}_failed.odb
  stage_error $message
}

proc open_count {block} {
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr open
  }
  return $open
}
set open [open_count $block]
if {$open} { stage_error "ECO mend: $open nets without wires in $input" }

# 1. Nets that differ from version 1.0's
lassign [mend_changed $name $start_def] changed box

# 2. The kept nets' wires FIXED, before the router's first session reads
# them: it reads a net's type only when it first loads the net, and the
# check below is that first load
# The kept nets that an earlier check in a session of its own named in a
# violation (MEND_FREE, flow/eco_mend_check.tcl) stay free: the router does
# not report a short of its own new wires against a fixed net's wire (run
# eco11-6), so only a free net lets it see and clear one.
set changed_set [dict create]
foreach net_name $changed { dict set changed_set $net_name 1 }
set free {}
if {[info exists ::env(MEND_FREE)] && $::env(MEND_FREE) ne ""} {
  set handle [open $::env(MEND_FREE)]
  set free [split [string trim [read $handle]]]
  close $handle
}
set kept_raw [dict create]
set kept_free 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[dict exists $changed_set [$net getName]]} continue
  if {[$net getName] in $free} { incr kept_free; continue }
  dict set kept_raw [$net getName] [wire_retype $net FIXED]
}
if {$kept_free != [llength $free]} { stage_error "ECO mend: [llength $free] nets named free, $kept_free of them kept nets with wires" }
puts "ECO mend: [dict size $kept_raw] nets with wires as version 1.0 has them set FIXED, $kept_free left free"

# 3. Markers that both grids report
set agreed_markers [mend_markers $block $box $name]

# 4. Nets that lose their wires
set agreed 0
set released {}
set kept_released {}
foreach marker $agreed_markers {
  incr agreed
  puts "ECO mend: [join $marker {, }]"
  set nets {}
  foreach net_name [marker_nets $block $marker] {
    if {[[$block findNet $net_name] getNonDefaultRule] eq "NULL"} { lappend nets $net_name }
  }
  set new {}
  foreach net_name $nets {
    if {[dict exists $changed_set $net_name]} { lappend new $net_name }
  }
  if {[llength $new]} {
    lappend released {*}$new
  } else {
    lappend released {*}$nets
    lappend kept_released {*}$nets
  }
}
set released [lsort -unique $released]
set kept_released [lsort -unique $kept_released]
foreach net_name $released {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict unset kept_raw $net_name
}
puts "ECO mend: $agreed markers on both grids; [llength $released] nets without wires,\
  [llength $kept_released] of them as version 1.0 has them"

# 5. The router
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -single_step_dr -output_drc $build/reports/${name}_drc.rpt -verbose 1
drt::step_dr 7 0 3 8 0 8 0.95 3 1
set steps 1
puts "ECO mend: step 1 (mode 3), [drt::detailed_route_num_drvs] violations"
# The costs are the router's defaults (8 for a route shape, 32 for a
# marker) and their multiples, as in flow/eco_route.tcl.
foreach {drc_cost marker_cost fixed_cost} {8 32 16 16 32 32 32 32 80} {
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    if {[drt::detailed_route_num_drvs] == 0} break
    drt::step_dr 7 $offset 8 $drc_cost $marker_cost $fixed_cost 0.95 0 0
    incr steps
    puts "ECO mend: step $steps (mode 0), [drt::detailed_route_num_drvs] violations"
  }
}
set violations [drt::detailed_route_num_drvs]
drt::step_end
if {$violations} { mend_fail "ECO mend: $violations routing violations left after $steps steps" }
set open [open_count $block]
if {$open} { mend_fail "ECO mend: $open nets without wires after the router" }
puts "ECO mend: 0 violations after $steps steps"

# 6. The fixed nets as they were, and ROUTED again
# A fixed net whose raw wire data the router left as they were gets ROUTED
# again op for op. The router may also have written a fixed net again with
# the same shapes in another order or type: such a net gets ROUTED too, and
# the DEFs before and after the stage must show every fixed net with the
# same pins and wiring statements.
set untouched 0
set rewritten 0
dict for {net_name raw} $kept_raw {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    mend_fail "ECO mend: the fixed net $net_name lost its wires"
  }
  if {[wire_raw [$net getWire]] eq $raw} { incr untouched } else { incr rewritten }
  wire_retype $net ROUTED
}
set handle [open $objects/${name}_fixed.txt w]
puts $handle [join [dict keys $kept_raw] \n]
close $handle
write_def $objects/${name}_out.def
if {[catch {exec $::env(PYTHON) flow/eco_mend_nets.py --same $objects/${name}_in.def $objects/${name}_out.def $objects/${name}_fixed.txt} result]} {
  mend_fail "ECO mend: the router changed fixed nets:\n[join [lrange [split $result \n] 0 20] \n]"
}
puts $result
file delete $objects/${name}_in.def $objects/${name}_out.def
puts "ECO mend: [dict size $kept_raw] fixed nets ROUTED again with the wiring they had, $untouched of them as the router found them and $rewritten written again by it"
check_antennas -report_file $build/reports/${name}_antennas.rpt
save_stage $name
