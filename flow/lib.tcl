# Procedures shared by the OpenROAD stages

source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
set_thread_count $threads

proc stage_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Technology, cells and macros, with the slow and fast Liberty views
# A stage that repairs hold or judges divided clocks loads one corner
# (FLOW_CORNERS), because with both loaded the timer gives a divided clock the
# slow latency up to its divider at the fast corner too, and hold repair on
# both together took 25 minutes where one corner took half a minute.
proc read_views {} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs
  set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
    foreach lib [concat $libs $macro_libs] { read_liberty -corner $corner $lib }
  }
}

# Reads an SDC and stops on any timer warning, such as a name that matches
# nothing.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} { stage_error "$sdc: $message" }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    stage_error "$sdc gives [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

# Wire estimates
# Clock wires are estimated on M5, where the tree is routed. M8 and M9 carry
# only the supply straps, and the platform gives them no resistance.
proc set_wire_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc load_stage {odb {sdc ""}} {
  global build dont_use sdc_func
  read_views
  read_db $build/$odb
  read_constraints [expr {$sdc eq "" ? $sdc_func : $sdc}]
  set_wire_estimates
  set_dont_use $dont_use
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_verilog $build/$name.v
}

# Checks that stop a stage

# Unconstrained endpoints, unclocked registers, loops and lost generated
# clocks stop the stage. Scan inputs that are not stitched yet have no
# driver and are the only endpoints let through.
proc check_constraints {} {
  global build
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  set out [open $build/reports/check_setup.rpt w]
  puts $out $log
  close $out
  set faults {}
  set heading ""
  foreach line [split $log \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
      set heading $what
    } elseif {$heading ne "" && [regexp {^\s+(\S.*)$} $line -> pin]} {
      if {[string match "unconstrained endpoint*" $heading] && [string match */SI $pin]} {
        set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} [file dirname $pin]]]
        if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} continue
      }
      lappend faults "$heading: $pin"
    }
  }
  if {[llength $faults]} {
    stage_error "check_setup finds [llength $faults] faults, such as\n[join [lrange $faults 0 9] \n]"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    stage_error "[llength $open] supply pins are not on a supply net, such as [lrange $open 0 4]"
  }
}

# Every macro lies inside the core, on the manufacturing grid, in R0 or MY,
# and clear of every other macro and its halo.
proc check_macros {} {
  global macro_halo
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set halo [ord::microns_to_dbu $macro_halo]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name is [$inst getOrient]" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} continue
      if {$ax0 < $bx1 + $halo && $bx0 < $ax1 + $halo && $ay0 < $by1 + $halo && $by0 < $ay1 + $halo} {
        lappend faults "$name_a and $name_b are closer than the halo"
      }
    }
  }
  if {![llength $macros]} { lappend faults "no macros found" }
  if {[llength $faults]} { stage_error "illegal macro placement:\n[join $faults \n]" }
}

# Reports

proc report_clock_slack {file} {
  set out [open $file w]
  puts $out [format "%-12s %10s %12s %8s" clock "WNS (ps)" "TNS (ps)" paths]
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set wns 0
    set tns 0
    set failing 0
    foreach path [find_timing_paths -path_delay max -to [get_clocks $name] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
        set wns [expr {min($wns, $slack)}]
      }
    }
    puts $out [format "%-12s %10.1f %12.1f %8d" $name $wns $tns $failing]
  }
  close $out
}

proc report_stage {name} {
  global build
  set prefix $build/reports/$name
  report_clock_slack $prefix.clocks.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
  report_cell_usage -file $prefix.cells.rpt
  utl::redirectFileBegin $prefix.summary.rpt
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
  utl::redirectFileEnd
  report_vt_share $prefix.summary.rpt
  puts [read [set file [open $prefix.summary.rpt]]][close $file]
  puts [read [set file [open $prefix.clocks.rpt]]][close $file]
}

# SLVT share of the standard cells, taps and fill aside
proc report_vt_share {file} {
  global slvt_max_share
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set share [expr {$total ? double([dict get $counts SL]) / $total : 0}]
  set out [open $file a]
  puts $out [format "cells LVT %d RVT %d SLVT %d, SLVT share %.1f%% (limit %.0f%%)" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $slvt_max_share}]]
  close $out
  return $share
}

# Scan

# The functional clock of a register, from the scan clock mux that its clock
# comes through, walking back over buffers, inverters and clock gates. A
# register on no mux (the clock generator) gives an empty string. An SRAM
# names its clock pin.
proc clock_domain {inst {pin_name CLK}} {
  global scan_clock_muxes
  set iterm [$inst findITerm $pin_name]
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {[dict exists $scan_clock_muxes [$cell getName]]} {
      return [dict get $scan_clock_muxes [$cell getName]]
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Clock arrivals

# Clock arrival in ps at the register clock pins of a clock at one corner,
# early and late averaged, as {mean lowest highest count}. Macros and the
# instances in skip are left out.
proc clock_arrivals {clock corner {skip {}}} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {[string match fakeram* [[$inst cell] name]] || [dict exists $skip [get_full_name $inst]]} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {max min} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ $clock \\^" [$path tag]]} { lappend times [$path arrival] }
      }
      $paths finish
    }
    if {[llength $times]} {
      lappend values [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    }
  }
  if {![llength $values]} { return {0 0 0 0} }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Clock arrival in ps at one clock pin at one corner, early and late averaged
proc pin_clock_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^" [$path tag]]} { lappend times [$path arrival] }
    }
    $paths finish
  }
  if {![llength $times]} { stage_error "no $clock arrival at [get_full_name $pin] at $corner" }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Registers clocked straight from the clk_root port (the clock generator)
proc generator_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[clock_domain $inst] eq ""} { dict set found [string map {\\ ""} [$inst getName]] 1 }
  }
  return $found
}

proc report_clock_arrivals {file} {
  set generator [generator_registers]
  set out [open $file w]
  puts $out [format "%-12s %-6s %8s %8s %8s %8s" clock corner mean lowest highest registers]
  foreach clock {clk_root clk_half clk_quarter pclk} {
    foreach corner {slow fast} {
      lassign [clock_arrivals $clock $corner $generator] mean low high count
      puts $out [format "%-12s %-6s %8.1f %8.1f %8.1f %8d" $clock $corner $mean $low $high $count]
    }
  }
  close $out
}

proc check_vt_share {} {
  global build slvt_max_share
  set share [report_vt_share $build/reports/vt_share.rpt]
  if {$share > $slvt_max_share} {
    stage_error [format "SLVT cells are %.1f%% of the standard cells, above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_max_share}]]
  }
}
