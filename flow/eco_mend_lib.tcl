# Procedures of the ECO mend (flow/eco_mend.tcl, flow/eco_mend_check.tcl)

# Nets that differ from version 1.0's: writes the database's DEF as
# NAME_in.def, and returns the changed nets' names and the box of their
# wiring (flow/eco_mend_nets.py)
proc mend_changed {name start_def} {
  global objects
  write_def $objects/${name}_in.def
  exec $::env(PYTHON) flow/eco_mend_nets.py $start_def $objects/${name}_in.def $objects/${name}_changed.txt >@ stdout 2>@ stderr
  set handle [open $objects/${name}_changed.txt]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set box [lrange [lindex $lines end] 1 end]
  if {[lindex [lindex $lines end] 0] ne "box" || [llength $box] != 4} { stage_error "ECO mend: no box in ${name}_changed.txt" }
  return [list [lrange $lines 0 end-1] $box]
}

# Markers that the router's checker reports over the box on both GCell
# grids (1.9 and 2.4 um), each as {type sources bbox}; the checker also
# reports false markers at the edges of its tiles. The router's own grid
# is restored after the check.
proc mend_markers {block box name} {
  global build
  set grid [$block getGCellGrid]
  if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    stage_error "ECO mend: the GCell grid has more than one pattern, which this stage does not restore"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set seen {}
  foreach gcell {1900 2400} {
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $gcell}] $gcell
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $gcell}] $gcell
    set check_file $build/reports/${name}_check_$gcell.rpt
    file delete $check_file
    drt::check_drc -box $box -output_file $check_file -marker_name mend_check_$gcell
    set category [$block findMarkerCategory mend_check_$gcell]
    set counted [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    set markers {}
    if {[file exists $check_file]} {
      set handle [open $check_file]
      set report [read $handle]
      close $handle
      foreach {line type sources where} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*)} $report] {
        lappend markers [list [string trim $type] [string trim $sources] [string trim $where]]
      }
    } elseif {$counted} {
      stage_error "ECO mend: the check on grid $gcell wrote no report"
    }
    if {[llength $markers] != $counted} {
      stage_error "ECO mend: the check on grid $gcell has $counted markers, its report [llength $markers]"
    }
    puts "ECO mend: check on a grid of $gcell: $counted markers"
    lappend seen $markers
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  }
  # The router's own grid again
  $grid resetGrid
  $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} { stage_error "ECO mend: the GCell grid was not restored" }
  set agreed {}
  foreach marker [lindex $seen 0] {
    if {$marker in [lindex $seen 1]} { lappend agreed $marker }
  }
  return $agreed
}

# The signal nets that a marker names
proc marker_nets {block marker} {
  set nets {}
  foreach source [split [lindex $marker 1]] {
    if {![regsub {^net:} $source {} source]} continue
    set net [$block findNet $source]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $source
  }
  return $nets
}
