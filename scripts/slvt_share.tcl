# SLVT share of the standard cells in an arabis_rng database
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/arabis_rng"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/10_final.odb"}]
set limit_pct 35.0
set physical_patterns {TAPCELL* FILLER* DECAP*}

proc finish {passed failed} {
  puts "slvt_share: $passed passed, $failed failed ([file tail $::database])"
  exit [expr {$failed > 0}]
}

if {![file readable $database]} {
  puts "FAIL database $database is missing"
  finish 0 1
}
read_db $database

set cells 0
set slvt 0
set physical 0
set physical_slvt 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set is_slvt [string match *_SL $name]
  incr cells
  incr slvt $is_slvt
  foreach pattern $physical_patterns {
    if {[string match $pattern $name]} {
      incr physical
      incr physical_slvt $is_slvt
      break
    }
  }
}
if {!$cells} {
  puts "FAIL no standard cells in $database"
  finish 0 1
}

# The share counts every standard cell. Fill, tap and decap cells are listed so that their
# weight in the count can be seen.
set share [expr {100.0 * $slvt / $cells}]
set status [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s SLVT share %.1f%% of %d standard cells (limit %.0f%%, %d SLVT)" $status $share $cells $limit_pct $slvt]
puts "INFO fill, tap and decap cells $physical, of which $physical_slvt SLVT"
if {$cells > $physical} {
  set logic_share [expr {100.0 * ($slvt - $physical_slvt) / ($cells - $physical)}]
  puts [format "INFO SLVT share %.1f%% of the %d other cells" $logic_share [expr {$cells - $physical}]]
}
finish [expr {$status eq "PASS"}] [expr {$status eq "FAIL"}]
