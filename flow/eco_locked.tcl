# ECO round of a revision: flow/eco.tcl with every cell that the round
# neither added nor resized held by the detailed placer
# In run eco11-2 the repair rounds of revision 1.1 legalized their six new
# buffers by moving nine cells of version 1.0 by up to 0.8 um, which the
# [frozen] placement check counts. Here the placer sees those cells LOCKED,
# so only the round's new and resized cells move; they are PLACED again
# afterwards. flow/eco.tcl records each cell's master and place before its
# edits in the global dict 'before', which this reads.
rename detailed_placement eco_unlocked_detailed_placement
proc detailed_placement {args} {
  global before
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set key [$inst getName]
    if {![dict exists $before $key]} continue
    if {[lindex [dict get $before $key] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  puts "ECO: [llength $held] cells held in the detailed placement"
  eco_unlocked_detailed_placement {*}$args
  foreach inst $held { $inst setPlacementStatus PLACED }
}
source flow/eco.tcl
