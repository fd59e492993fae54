# Clock tree insertion delay, skew and crossing skew of arabis_rng, by mode and corner
source flow/arabis_rng/setup.tcl

# Limits (ps)
set insertion_limit {root 350 half 420 quarter 420}
set skew_limit 80
set crossing_limit 80

# Plan targets, reported only (ps)
set plan_root_window {335 345}
set plan_divided_max 360
set plan_offset_max 20
set plan_spread_max 30

# Tree roots
# Each tree starts at the AO22 output of its scan clock mux. The clock generator hangs on the
# clk_root port ahead of the muxes and is kept apart from the root register tree.
set tree_roots {root *u_mux_root?u_cell half *u_mux_half?u_cell quarter *u_mux_quarter?u_cell apb *u_mux_apb?u_cell}
set generator_port clk_root
set synchronous_trees {root half quarter}
set required_crossings {{quarter root} {root quarter} {root half} {half root}}

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/arabis_rng"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/10_final.odb"}]
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : [list func $sdc_func shift $sdc_shift]}]
set corners {slow fast}
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set work_dir $check_dir/clock_report/[file rootname [file tail $database]]
set table_dir [expr {[info exists ::env(CLOCK_TABLES)] ? $::env(CLOCK_TABLES) : ""}]

# One openroad session per mode and corner
# Each session loads exactly one corner, because OpenSTA mixes corners in the latency of a
# generated clock when several are loaded at once.
if {![info exists ::env(CLOCK_SESSION)]} {
  set passed 0
  set failed 0
  set missing {}
  foreach file [concat [list $database] [dict values $modes]] {
    if {![file readable $file]} { lappend missing $file }
  }
  if {[llength $missing]} {
    puts "FAIL missing input [join $missing {, }]"
    puts "clock_report: 0 passed, 1 failed"
    exit 1
  }
  file mkdir $work_dir
  if {$table_dir ne ""} {
    file mkdir $table_dir
    foreach {mode sdc} $modes {
      foreach corner $corners {
        file delete $table_dir/insertion_${mode}_$corner.txt $table_dir/crossings_${mode}_$corner.txt
      }
    }
  }
  foreach {mode sdc} $modes {
    foreach corner $corners {
      set ::env(CLOCK_SESSION) [list $mode $corner]
      set log $work_dir/${mode}_$corner.log
      catch {exec openroad -no_init -no_splash -exit -threads 3 [info script] >& $log}
      set ended 0
      set channel [open $log]
      while {[gets $channel line] >= 0} {
        if {[regexp {^(PASS|FAIL|INFO) } $line -> status]} {
          puts $line
          if {$status eq "PASS"} { incr passed }
          if {$status eq "FAIL"} { incr failed }
        }
        if {$line eq "END $mode $corner"} { set ended 1 }
      }
      close $channel
      if {!$ended} {
        puts "FAIL $mode $corner session ended early, see $log"
        incr failed
      }
    }
  }
  puts "clock_report: $passed passed, $failed failed ([file tail $database])"
  exit [expr {$failed > 0}]
}

lassign $::env(CLOCK_SESSION) mode corner
set failures 0

proc item {status text} {
  puts "$status $::mode $::corner $text"
  if {$status eq "FAIL"} { incr ::failures }
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc stop {text} {
  item FAIL $text
  puts "END $::mode $::corner"
  exit 1
}

# Timing views
suppress_message STA 1212
read_db $database
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
set ::clock_tree_built 1
read_sdc [dict get $modes $mode]
set_propagated_clock [all_clocks]

# Clock gates in shift
# With scan_en held at 1 on the test enable, OpenSTA passes no edge through
# the ICG and the lane registers read as unclocked. The gate's clock arc does
# not depend on its enables, so the gates' SE pins are taken as 0 here.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
if {$mode eq "shift" && [llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
  item INFO "case analysis of [llength $gate_enables] clock gate enables set to 0"
}

# Tree figures are nominal. The SDC's OCV derates are taken off, so that the limits are not
# scaled by 5% and launch and capture are measured alike.
unset_timing_derate

# Parasitics
# RCX runs once for each routed database, and every later session reads its SPEF. The cuts
# take the kit's via resistance, which the technology LEF lacks, as in the sign-off extraction.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set spef $work_dir/extracted.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  item INFO "parasitics extracted from routing ([file tail $database])"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  item INFO "parasitics estimated from placement ([file tail $database])"
}

sta::find_timing -full_update

# Register clock pins
# Every flop of the block triggers on the rising edge, and lockup latches are left out.
set sink_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sink_pins [get_full_name $pin] $pin
}
if {![dict size $sink_pins]} { stop "no register clock pins found" }

proc loads_of {pin} {
  set loads {}
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[$other is_load]} { lappend loads $other }
  }
  return $loads
}

proc is_passing {instance} {
  set cell [get_lib_cells -quiet -of_objects $instance]
  if {$cell eq ""} { return 0 }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return 1 }
  return [string match ICG* [get_property $instance ref_name]]
}

# Walk a clock net down through buffers, inverters and clock gates, and give every register
# clock pin below it to the tree. The walk stops at the tree roots.
proc trace_tree {tree loads} {
  global sink_pins tree_of root_cells other_loads
  while {[llength $loads]} {
    set loads [lassign $loads load]
    set name [get_full_name $load]
    if {[dict exists $sink_pins $name]} {
      if {[info exists tree_of($name)] && $tree_of($name) ne $tree} {
        stop "$name is on both the $tree_of($name) and the $tree trees"
      }
      set tree_of($name) $tree
      continue
    }
    set instance [$load instance]
    if {[get_full_name $instance] in $root_cells} continue
    if {![is_passing $instance]} {
      lappend other_loads "$name ([get_property $instance ref_name])"
      continue
    }
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      lappend loads {*}[loads_of $output]
    }
  }
}

set root_cells {}
set root_outputs {}
foreach {tree pattern} $tree_roots {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} { stop "$tree tree root $pattern matches [llength $cells] cells" }
  lappend root_cells [get_full_name $cells]
  dict set root_outputs $tree [get_pins -of_objects $cells -filter "direction == output"]
}
set other_loads {}
dict for {tree output} $root_outputs { trace_tree $tree [loads_of $output] }
set port_net [[$block findBTerm $generator_port] getNet]
trace_tree generator [get_pins -of_objects [get_nets [$port_net getName]]]
if {[llength $other_loads]} {
  item INFO "[llength $other_loads] clock net loads are neither sinks nor tree cells, first [lindex $other_loads 0]"
}
set unassigned {}
dict for {name pin} $sink_pins {
  if {![info exists tree_of($name)]} { lappend unassigned $name }
}
if {[llength $unassigned]} {
  item FAIL "[llength $unassigned] register clock pins lie on no tree, first [lindex $unassigned 0]"
}

# Latency of each sink
# The late arrival of the rising edge counts, less the time of the clock edge that causes it, so
# a divided clock carries its path from the clk_root port through the divider and the mux. In
# shift every tree counts from the scan_clk port.
proc latency {pin} {
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  $paths finish
  return $worst
}

foreach tree [concat [dict keys $root_outputs] generator] {
  set members($tree) {}
  set unclocked($tree) 0
}
foreach name [array names tree_of] {
  set pin [dict get $sink_pins $name]
  set value [latency $pin]
  set instance [get_full_name [$pin instance]]
  if {$value eq ""} {
    incr unclocked($tree_of($name))
    continue
  }
  lappend members($tree_of($name)) $instance
  set sink_latency($instance) $value
  set instance_of($instance) [$pin instance]
}

proc summary {tree} {
  set values [lmap instance $::members($tree) { set ::sink_latency($instance) }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $high $mean]
}

# Tables for the hand-off
# With CLOCK_TABLES set, each session writes every tree's earliest, mean and
# latest sink, and every crossing pair with its launch and capture arrivals.
set corner_name [dict get {slow SS fast FF} $corner]
proc open_table {kind heading columns} {
  set file [open $::table_dir/${kind}_${::mode}_$::corner.txt w]
  puts $file "# $::design $heading, $::mode mode, $::corner_name ([file tail $::database]), ps from the clock source port"
  puts $file $columns
  return $file
}
if {$table_dir ne ""} {
  set table [open_table insertion "clock insertion delay" \
    [format "%-9s %6s %9s %9s %9s %7s  %-40s %s" tree sinks earliest mean latest spread "earliest sink" "latest sink"]]
  foreach tree [concat $synchronous_trees generator apb] {
    if {![info exists members($tree)] || ![llength $members($tree)]} continue
    set ordered [lsort -real -index 1 [lmap instance $members($tree) { list $instance $sink_latency($instance) }]]
    lassign [summary $tree] low high mean
    puts $table [format "%-9s %6d %9s %9s %9s %7s  %-40s %s" $tree [llength $ordered] [ps $low] [ps $mean] [ps $high] \
      [ps [expr {$high - $low}]] [lindex $ordered 0 0] [lindex $ordered end 0]]
  }
  close $table
  set crossing_table [open_table crossings "crossing skew" \
    [format "%-8s %-8s %9s %9s %7s  %-40s %s" from to launch capture skew "launch register" "capture register"]]
}

# Insertion delay and skew within each domain
foreach tree $synchronous_trees {
  set count [llength $members($tree)]
  if {$unclocked($tree)} { item FAIL "$tree tree has $unclocked($tree) register clock pins with no clock" }
  if {!$count} {
    item FAIL "$tree tree has no clocked register clock pins"
    continue
  }
  lassign [summary $tree] low high mean
  set limit [dict get $insertion_limit $tree]
  set status [expr {$high * 1e12 <= $limit ? "PASS" : "FAIL"}]
  item $status "insertion $tree [ps $high] ps (limit $limit ps, $count sinks)"
  set status [expr {($high - $low) * 1e12 <= $skew_limit ? "PASS" : "FAIL"}]
  item $status "skew $tree [ps [expr {$high - $low}]] ps (limit $skew_limit ps, [ps $low] to [ps $high] ps)"
  set tree_mean($tree) $mean
  set tree_spread($tree) [expr {$high - $low}]
}

# Clock generator and APB tree
if {[llength $members(generator)]} {
  lassign [summary generator] low high mean
  set text "generator [ps $low] to [ps $high] ps over [llength $members(generator)] sinks"
  if {[info exists tree_mean(root)]} {
    append text ", [ps [expr {$tree_mean(root) - $mean}]] ps ahead of the root register tree mean"
  }
  item INFO "$text (own tap of the clk_root port ahead of the muxes, outside the root register tree)"
} else {
  item INFO "generator has no clock in this mode ($unclocked(generator) sinks)"
}
if {[dict exists $root_outputs apb] && [llength $members(apb)]} {
  lassign [summary apb] low high mean
  item INFO "apb tree [ps $low] to [ps $high] ps over [llength $members(apb)] sinks (pclk has no tree target)"
}

# Crossing skew
# Every timed path between two of the synchronous trees is listed with the clock latency at its
# launch and capture registers. A path count that reaches the endpoint limit is raised and rerun
# so that no launch register of an endpoint is missed.
proc crossing_pairs {from_tree to_tree} {
  set from_cells [lmap instance $::members($from_tree) { set ::instance_of($instance) }]
  set to_cells [lmap instance $::members($to_tree) { set ::instance_of($instance) }]
  for {set limit 16} {$limit <= 4096} {set limit [expr {$limit * 4}]} {
    set ends [find_timing_paths -from $from_cells -to $to_cells -path_delay max \
      -group_path_count 100000000 -endpoint_path_count $limit -unique_paths_to_endpoint]
    set per_endpoint {}
    set pairs {}
    foreach end $ends {
      set endpoint [get_full_name [$end pin]]
      dict incr per_endpoint $endpoint
      set launch [get_full_name [[[[$end path] start_path] pin] instance]]
      set capture [get_full_name [[$end pin] instance]]
      dict set pairs "$launch $capture" 1
    }
    set most [tcl::mathfunc::max 0 {*}[dict values $per_endpoint]]
    if {$most < $limit} { return [dict keys $pairs] }
  }
  stop "crossing $from_tree to $to_tree has endpoints with more than 4096 launch paths"
}

foreach from_tree $synchronous_trees {
  foreach to_tree $synchronous_trees {
    if {$from_tree eq $to_tree} continue
    if {![llength $members($from_tree)] || ![llength $members($to_tree)]} {
      item FAIL "crossing $from_tree to $to_tree has no clocked registers on one side"
      continue
    }
    set worst -1
    set count 0
    foreach pair [crossing_pairs $from_tree $to_tree] {
      lassign $pair launch capture
      incr count
      set difference [expr {abs($sink_latency($capture) - $sink_latency($launch))}]
      if {$table_dir ne ""} {
        puts $crossing_table [format "%-8s %-8s %9s %9s %7s  %-40s %s" $from_tree $to_tree \
          [ps $sink_latency($launch)] [ps $sink_latency($capture)] [ps $difference] $launch $capture]
      }
      if {$difference > $worst} {
        set worst $difference
        set worst_pair "$launch to $capture"
      }
    }
    if {!$count} {
      if {[list $from_tree $to_tree] in $required_crossings} {
        item FAIL "crossing $from_tree to $to_tree has no timed paths, where the design has some"
      } else {
        item INFO "crossing $from_tree to $to_tree has no timed paths"
      }
      continue
    }
    set status [expr {$worst * 1e12 <= $crossing_limit ? "PASS" : "FAIL"}]
    item $status "crossing $from_tree to $to_tree [ps $worst] ps over $count register pairs (limit $crossing_limit ps, worst $worst_pair)"
  }
}

if {$table_dir ne ""} { close $crossing_table }

# Plan targets
# The absolute latency targets are slow-corner figures, while offsets and spreads hold at both.
proc plan {met text} { item INFO "plan $text, [expr {$met ? "met" : "not met"}]" }
if {[info exists tree_mean(root)]} {
  if {$corner eq "slow"} {
    lassign $plan_root_window low high
    set mean [expr {$tree_mean(root) * 1e12}]
    plan [expr {$mean >= $low && $mean <= $high}] "root tree mean [ps $tree_mean(root)] ps ($low to $high ps)"
  }
  foreach tree {half quarter} {
    if {![info exists tree_mean($tree)]} continue
    if {$corner eq "slow"} {
      set high [lindex [summary $tree] 1]
      plan [expr {$high * 1e12 <= $plan_divided_max}] "$tree tree latest [ps $high] ps (at most $plan_divided_max ps)"
    }
    set offset [expr {$tree_mean($tree) - $tree_mean(root)}]
    plan [expr {abs($offset) * 1e12 <= $plan_offset_max}] "$tree mean offset [ps $offset] ps from root (within $plan_offset_max ps)"
  }
}
foreach tree $synchronous_trees {
  if {![info exists tree_spread($tree)]} continue
  plan [expr {$tree_spread($tree) * 1e12 <= $plan_spread_max}] "$tree spread [ps $tree_spread($tree)] ps (within $plan_spread_max ps)"
}

puts "END $mode $corner"
exit [expr {$failures > 0}]
