# Timing of a finished database, one mode and one corner a session
# With both corners loaded, the timer gives each divided clock the slow
# corner's late and the fast corner's early source latency at both corners.
# This step therefore loads exactly one corner (FLOW_CORNERS), as the
# sign-off run does.
source flow/lib.tcl
set ::clock_tree_built 1
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(FLOW_CORNERS)
set out_dir $::env(TIMING_DIR)
if {[llength $corner] != 1 || $corner ni {slow fast}} {
  stage_error "FLOW_CORNERS must name one corner, slow or fast, not '$corner'"
}
if {![info exists sdc_$mode]} { stage_error "no constraints for mode '$mode'" }
set sdc [set sdc_$mode]
foreach file [list $build/$stage.odb $build/$stage.spef] {
  if {![file exists $file]} { stage_error "$file not found" }
}
file mkdir $out_dir

read_views
read_db $build/$stage.odb
set_wire_estimates

# Parasitics
# Any warning from the reader (a net or pin of another database) or any
# loaded net left without parasitics stops the step. Drivers of nothing,
# such as the tree's dummy loads and unused inputs, have no wires and are
# left out of the count.
utl::teeStringBegin
read_spef $build/$stage.spef
set log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $log]
if {[llength $warnings]} {
  stage_error "$stage.spef gives [llength $warnings] warnings:\n[join [lrange $warnings 0 9] \n]"
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count names partial]
    || [llength [set names [lmap line [split [string trim $names] \n] { string trim $line }]]] != $count} {
  stage_error "annotation report not understood:\n$annotation"
}
set block [ord::get_db_block]
set loaded {}
foreach name $names {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [string map {\[ \\[ \] \\]} [file dirname $name]]]
    if {$inst eq "NULL"} { stage_error "unannotated driver $name not found" }
    set net [[$inst findITerm [file tail $name]] getNet]
  }
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { lappend loaded $name }
}
if {[llength $loaded] || $partial} {
  stage_error "[llength $loaded] loaded drivers without parasitics and $partial partly annotated, such as\n[join [lrange $loaded 0 9] \n]"
}
puts "TIMING: [expr {$count - [llength $loaded]}] drivers without parasitics drive nothing"

# Constraints
# The port budgets count from the mean clock arrival, which is read when
# the SDC is loaded, so the SDC comes after the parasitics.
read_constraints $sdc
set_propagated_clock [all_clocks]

# Reports
set prefix $out_dir/${stage}_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 > $prefix.hold.rpt
report_clock_slack $prefix.clocks.rpt

set summary {}
set row [format "%-10s %-6s %-6s" $stage $mode $corner]
foreach side {max min} check {setup hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { stage_error "no $check path in $mode at $corner" }
  set slack [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  append row [format " %9.2f" $slack]
  lappend summary [format "%-5s %9.2f ps  %s to %s" $check $slack $start $end]
}
set file [open $prefix.summary.rpt w]
puts $file "$stage, $mode at $corner, one corner loaded"
puts $file [join $summary \n]
close $file
set file [open $prefix.slack.txt w]
puts $file $row
close $file
puts "TIMING: $row"
