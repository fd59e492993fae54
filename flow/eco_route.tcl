# ECO route of the last ECO round's database
# flow/eco.tcl leaves the nets that its rounds changed without wires, each
# with the guides of its round, and puts the fill back. This stage routes
# those nets in a session of its own. Run again on its own output after an
# exit with code 3 (see "Pins without an access point"), it starts from the
# database with the named nets unrouted, since the router keeps its own copy
# of the block between two runs in one session and the second run of
# release build rel-1 in one session began with the first run's 162
# violations and ended its sweep with 514.
source flow/lib.tcl
set input $::env(ECO_ROUTE_IN)
set name $::env(ECO_OUT)
set run $::env(ECO_ROUTE_RUN)
read_db $build/$input.odb
set block [ord::get_db_block]

if {[odb::dbBoolProperty_find $block eco_edited] eq "NULL"} {
  puts "ECO: nothing to route"
  save_stage $name
  exit
}

# Open nets
# Only the nets that the rounds changed lost their wires, and each carries
# the guides of its own round.
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} { stage_error "[$net getName] has neither wire nor guides" }
  incr open
}
puts "ECO: route run $run, $open open nets"
set_routing_layers -signal $signal_layers -clock $clock_layers
# Detailed routing a step at a time
# With routed nets in the block, detailed_route sweeps the whole block in
# each of its first three iterations (16 minutes each here) and never rips
# up a kept net in them, so a kept wire beside an edit costs two sweeps that
# change nothing. The step commands, which the router keeps for its own
# development and leaves out of its help, run one such sweep in rip-up mode
# 3, which routes the open nets around the kept ones. The later steps follow
# the router's own schedule from its fourth iteration in mode 0, which rips
# up only around violations, kept nets included. The costs are the router's
# defaults (8 for a route shape, 32 for a marker) and their multiples.
proc eco_route {} {
  global build name
  detailed_route -single_step_dr -output_drc $build/reports/${name}_drc.rpt -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  foreach {drc_cost marker_cost fixed_cost} {8 32 16 16 32 32 32 32 80} {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      if {[drt::detailed_route_num_drvs] == 0} break
      drt::step_dr 7 $offset 8 $drc_cost $marker_cost $fixed_cost 0.95 0 0
    }
  }
  set violations [drt::detailed_route_num_drvs]
  drt::step_end
  return $violations
}

# Pins without an access point
# On release build rel-1 the router stopped 17 minutes into its sweep with
# DRT-1231 on the scan enable pins of two flops whose nets no round had
# changed and whose neighbours had not moved. The router raises it when a
# routed net's pin lies in a worker's window and none of its access points
# does. A net without wires is routed from its guides and does not meet it.
# The router changes the database only in its last step, so on DRT-1231 the
# run takes the wires off the nets of the pins that it names, writes its
# input again and exits with code 3, and the Makefile starts a new run, at
# most three in all. Any other error fails the stage.
utl::teeStringBegin
set failed [catch {eco_route} result]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} { stage_error "ECO route: $result" }
  if {$run >= 3} { stage_error "ECO route: DRT-1231 in run $run, the last: $result" }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { stage_error "ECO route: no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stage_error "ECO route: no net on $pin" }
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} { stage_error "ECO route: DRT-1231 on $pin, whose net [$net getName] has no wires" }
    odb::dbWire_destroy [$net getWire]
    puts "ECO: [$net getName] unrouted for $pin, which has no access point"
  }
  write_db $build/$input.odb
  puts "ECO: route run $run stopped on DRT-1231, $input written with those nets open"
  exit 3
}
set violations $result
puts "ECO: $violations routing violations after route run $run"
if {$violations} { stage_error "$violations routing violations left after the ECO route" }
check_antennas -report_file $build/reports/${name}_antennas.rpt
odb::dbProperty_destroy [odb::dbBoolProperty_find $block eco_edited]

save_stage $name
