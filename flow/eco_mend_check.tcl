# ECO mend check: the router's checker on a mended database, in a session
# of its own
# The router counts no short of its own new wires against the wires of a
# fixed net, so the mend (flow/eco_mend.tcl) can end with no violation and
# leave such a short (run eco11-6: two, which sign-off's routing check
# found). This session loads every net as it is saved, with the ROUTED
# type, and checks the box of the changed nets on the two GCell grids as
# the mend does. It writes the markers that both grids report to
# ECO_IN_markers.txt and the kept nets that they name to ECO_IN_free.txt,
# for the next mend run (MEND_FREE), and the count to ECO_IN_check.txt.
source flow/lib.tcl
source flow/eco_mend_lib.tcl
set input $::env(ECO_IN)
set name ${input}_check
set objects $build/objects
read_db $build/$input.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  if {[$decoder getWireType] ne "ROUTED"} { stage_error "ECO mend check: [$net getName] has [$decoder getWireType] wiring" }
}
lassign [mend_changed $name $::env(ECO_START_DEF)] changed box
file delete $objects/${name}_in.def
set changed_set [dict create]
foreach net_name $changed { dict set changed_set $net_name 1 }
set markers [mend_markers $block $box $name]
set free {}
foreach marker $markers {
  puts "ECO mend check: [join $marker {, }]"
  foreach net_name [marker_nets $block $marker] {
    if {![dict exists $changed_set $net_name]} { lappend free $net_name }
  }
}
set free [lsort -unique $free]
set handle [open $objects/${input}_markers.txt w]
foreach marker $markers { puts $handle [join $marker {, }] }
close $handle
set handle [open $objects/${input}_free.txt w]
puts -nonewline $handle [join $free \n]
close $handle
set handle [open $objects/${input}_check.txt w]
puts $handle [llength $markers]
close $handle
puts "ECO mend check: [llength $markers] markers on both grids in $input, naming [llength $free] kept nets"
