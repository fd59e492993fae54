# Scan chains
source flow/lib.tcl
load_stage 4_place.odb

set block [ord::get_db_block]
set master_of {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] { dict set master_of [$master getName] $master }
}

# Scan flops by clock domain
set domains {clk_root clk_half clk_quarter pclk}
set flops {}
foreach domain $domains { dict set flops $domain {} }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {$domain eq ""} { stage_error "[$inst getName] is a scan flop on no scan clock mux" }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}

# Order within a domain
# A serpentine over vertical bands of the die, so that each flop is followed
# by a near neighbour. Bands are about 10 um wide.
proc serpentine {entries} {
  set band [ord::microns_to_dbu 10]
  set ordered {}
  foreach entry $entries {
    lassign $entry inst x y
    set column [expr {$x / $band}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $column $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
}

# Chains
# The domains are laid end to end and cut into chains of equal length, so a
# chain crosses between trees at most at a domain boundary, where it gets a
# lockup latch.
set sequence {}
foreach domain $domains {
  foreach inst [serpentine [dict get $flops $domain]] { lappend sequence [list $inst $domain] }
}
set total [llength $sequence]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
puts "Scan: $total flops in $scan_chains chains of at most $length"
foreach domain $domains { puts "  $domain [llength [dict get $flops $domain]]" }

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc place_near {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# One line per chain for the shift simulation: index, length and the scan
# cells from scan_in to scan_out. Lockup latches add no shift cycle and are
# not listed.
set report [open $build/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $sequence [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {![llength $members]} { stage_error "chain $chain is empty" }

  # Chain head
  set head_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$head_port getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$chain\]"]
    $head_port connect $net
  }
  set previous ""
  set previous_domain ""
  set names {}
  foreach member $members {
    lassign $member inst domain
    if {$previous ne "" && $domain ne $previous_domain} {
      # Lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block [dict get $master_of $lockup_latch] "scan_lockup_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [new_net "scan_lockup_${lockups}_q"]
      [$latch findITerm Q] connect $net
      place_near $latch $previous
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    lappend names [string map {\\ ""} [$inst getName]]
    set previous $inst
    set previous_domain $domain
  }

  # Chain tail
  # The port's tie-off driver gives way to an output buffer on the last flop.
  set tail_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$tail_port getNet]
  if {$old ne "NULL"} { $tail_port disconnect }
  set port_net [new_net "scan_out_port_$chain"]
  $tail_port connect $port_net
  set buffer [odb::dbInst_create $block [dict get $master_of $port_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin_box [$tail_port getBBox]
  $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED

  puts $report "$chain [llength $names] [join $names]"
}
close $report
puts "Scan: $lockups lockup latches"

# Old tie-offs
# The tie cells and port buffers that drove scan_out low now drive nothing
# and are removed.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([$net getITermCount] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
    }
  }
}

# Scan input buffers
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name "scan_in_buffer_$chain"
}

# Chain wires
# A chain's last flop can lie far from its scan_out pin (0.97 ns of slew in
# trial-8), so the stitched nets get electrical repair. The func case values
# on scan_en and scan_in hide the scan inputs from it, so they are lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_in*}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_in*}]

global_connect
detailed_placement
check_placement -verbose
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 5_scan
save_stage 5_scan
