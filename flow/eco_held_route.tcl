# ECO route with every kept wire held
# flow/eco.tcl leaves the nets that the ECO rounds changed without wires.
# On run eco11-2 the route of those nets in the ECO database itself (flow/
# eco_route.tcl) rerouted 1,963 nets for 803 open ones, because the
# detailed router's repair iterations rip up kept nets beside a violation,
# and it took 82 minutes a route. This stage routes the open nets in a
# scratch database in which every kept net is a special net, whose wires the
# router treats as fixed, and copies the new wires into the ECO database.
# flow/eco_held_route.sh runs its three steps (HELD_STEP) up to five times:
#   export   the ECO database as DEF, the list of open nets and the routing
#            layers' widths
#   scratch  the held DEF (flow/eco_held_def.py) routed in a session of its
#            own; the new wires written to a route file
#   import   the route file's wires put on the open nets of the ECO database
# The router cannot mend a violation against a kept wire. A run that ends
# with violations names the nets in them: the open ones lose their new
# wires and the kept ones are let go (unrouted), in a database of that run
# (import writes NAME_held_RUN), and the next run routes them, with the
# clean new wires of the runs before it held as well.
source flow/lib.tcl
set input $::env(ECO_ROUTE_IN)
set name $::env(ECO_OUT)
set step $::env(HELD_STEP)
set run $::env(ECO_ROUTE_RUN)
set objects $build/objects
set open_file $objects/${name}_open.txt
set routes_file $objects/${name}_routes.txt
set failed_file $objects/${name}_failed.txt
set held_route_iterations 8
# Runs at most: on revision 1.1's patch (run rel-1.1) the open nets went
# 803, 97, 6 and 2, and three runs left one short between two nets of the
# third run, which a fourth routes together.
set held_route_runs 5
# An open net's window is the box of its cells widened by this many
# microns. With HELD_ROUTE_REACH set to a number, the scratch route keeps
# only the macros and the cells within that reach of a window
# (flow/eco_held_def.py), and a new wire that leaves its net's window stops
# the stage. The flow keeps every cell ('all'): pin access of all 275,000
# cells took 10 minutes of each run at six threads on the route of revision
# 1.1's patch, and the cropped form has not yet routed a revision.
set held_route_margin 20
set held_route_cropped [expr {[info exists ::env(HELD_ROUTE_REACH)] && $::env(HELD_ROUTE_REACH) ne "all"}]

proc read_list {path} {
  if {![file exists $path]} { return {} }
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not -exact $names {}]
}

proc write_list {path names} {
  set handle [open $path w]
  if {[llength $names]} { puts $handle [join $names \n] }
  close $handle
}

# Nets that a route has to route: regular, without wires, with two pins or
# more
proc open_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return [lsort $names]
}

switch $step {
  export {
    read_db $build/$input.odb
    set block [ord::get_db_block]
    if {[odb::dbBoolProperty_find $block eco_edited] eq "NULL"} {
      puts "ECO: nothing to route"
      write_list $open_file {}
      exit
    }
    set names [open_nets $block]
    if {![llength $names]} { stage_error "ECO: the database is marked edited but has no open net" }
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {[$net getNonDefaultRule] ne "NULL"} {
        stage_error "ECO: open net $net_name has a nondefault rule, which the held route does not carry"
      }
    }
    write_list $open_file $names
    set widths {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] eq "ROUTING"} { lappend widths "[$layer getName] [$layer getWidth]" }
    }
    write_list $objects/${name}_widths.txt $widths
    # Windows of the open nets (the box of their cells and ports, widened
    # by $held_route_margin um) and the macros, from which flow/
    # eco_held_def.py picks the cells that the scratch route keeps
    set margin [expr {round($held_route_margin * [$block getDbUnitsPerMicron])}]
    set windows {}
    foreach net_name $names {
      set net [$block findNet $net_name]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          lappend xs [$box xMin] [$box xMax]
          lappend ys [$box yMin] [$box yMax]
        }
      }
      lappend windows [join [list $net_name [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
        [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]
    }
    write_list $objects/${name}_windows.txt $windows
    set blocks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getName] }
    }
    write_list $objects/${name}_blocks.txt $blocks
    write_def $objects/${name}_held_in.def
    puts "ECO: held route run $run, [llength $names] open nets"
  }

  scratch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $objects/${name}_held.def
    set block [ord::get_db_block]
    set names [read_list $open_file]
    set found [open_nets $block]
    if {$found ne $names} {
      stage_error "ECO: the held DEF has [llength $found] open nets, the list [llength $names]"
    }
    puts "ECO: held route run $run, [llength $names] open nets, [llength [$block getNets]] nets"

    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route -congestion_report_file $build/reports/${name}_held_congestion.rpt
    # On the route of revision 1.1's patch (803 nets) the violations fell
    # from 2,525 after the first iteration to 83 after the seventh and 71
    # after the tenth, each iteration a minute; those that are left lie
    # against kept wires. Each run therefore stops after eight iterations
    # and lets the nets in its violations go to the next.
    detailed_route -output_drc $build/reports/${name}_held_drc_$run.rpt -verbose 1 \
      -droute_end_iter $held_route_iterations
    set violations [drt::detailed_route_num_drvs]
    puts "ECO: $violations routing violations after held route run $run"

    # Nets in violations: the open ones are routed again in the next run
    # and the kept ones are let go for it.
    set failed {}
    set released 0
    if {$violations} {
      if {$run >= $held_route_runs} { stage_error "ECO: $violations violations in held route run $run, the last" }
      set handle [open $build/reports/${name}_held_drc_$run.rpt]
      set report [read $handle]
      close $handle
      foreach {line sources} [regexp -all -inline -line {srcs:(.*)$} $report] {
        foreach source [split [string trim $sources]] {
          regsub {^net:} $source {} source
          if {$source eq ""} continue
          set net [$block findNet $source]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          lappend failed $source
        }
      }
      set failed [lsort -unique $failed]
      if {![llength $failed]} { stage_error "ECO: $violations violations name no signal net" }
      foreach net_name $failed {
        if {[[$block findNet $net_name] isSpecial]} { incr released }
      }
      puts "ECO: [llength $failed] nets in violations, $released of them kept: [join $failed { }]"
    }
    write_list $failed_file $failed

    # Route file: the decoder's operations for each open net, and the
    # generated vias that they use
    set out [open $routes_file w]
    set vias {}
    set decoder [odb::new_dbWireDecoder]
    set windows [dict create]
    foreach line [read_list $objects/${name}_windows.txt] {
      set words [split $line]
      dict set windows [lindex $words 0] [lrange $words 1 end]
    }
    set outside {}
    foreach net_name $names {
      if {$net_name in $failed} continue
      set wire [[$block findNet $net_name] getWire]
      if {$wire eq "NULL"} { stage_error "ECO: $net_name has no wire after the held route" }
      puts $out "net $net_name"
      $decoder begin $wire
      while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        set id [$decoder getJunctionId]
        switch $op \
          $::odb::dbWireDecoder_PATH {
            puts $out "path [[$decoder getLayer] getName] [$decoder getWireType]"
          } \
          $::odb::dbWireDecoder_JUNCTION {
            puts $out "junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
          } \
          $::odb::dbWireDecoder_SHORT {
            puts $out "short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
          } \
          $::odb::dbWireDecoder_VWIRE {
            puts $out "vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
          } \
          $::odb::dbWireDecoder_POINT - \
          $::odb::dbWireDecoder_POINT_EXT {
            set point [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
            puts $out "point $id $point"
            lassign $point x y
            lassign [dict get $windows $net_name] x1 y1 x2 y2
            if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} { lappend outside $net_name }
          } \
          $::odb::dbWireDecoder_TECH_VIA {
            puts $out "techvia $id [[$decoder getTechVia] getName]"
          } \
          $::odb::dbWireDecoder_VIA {
            set via [$decoder getVia]
            dict set vias [$via getName] $via
            puts $out "via $id [$via getName]"
          } \
          $::odb::dbWireDecoder_RECT {
            # The decoder returns a patch's offsets through arguments that
            # Tcl cannot pass, so they are read from the wire's data, where
            # they follow the operation.
            set offsets {}
            foreach index [list $id [incr id] [incr id] [incr id]] { lappend offsets [$wire getData $index] }
            puts $out "rect $offsets"
          } \
          $::odb::dbWireDecoder_ITERM - \
          $::odb::dbWireDecoder_BTERM {} \
          default {
            stage_error "ECO: $net_name has wire operation $op, which the route file does not carry"
          }
      }
      puts $out "end"
    }
    dict for {via_name via} $vias {
      puts $out "blockvia $via_name"
      foreach box [$via getBoxes] {
        puts $out "box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    close $out
    set outside [lsort -unique $outside]
    if {[llength $outside] && $held_route_cropped} {
      stage_error "ECO: [llength $outside] nets routed outside their windows, where cells were left out: [join $outside { }]"
    }
    puts "ECO: [llength $outside] nets routed outside their windows"
    puts "ECO: routes written to $routes_file"
    if {$violations} { exit 3 }
  }

  import {
    read_db $build/$input.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    if {[odb::dbBoolProperty_find $block eco_edited] eq "NULL"} {
      save_stage $name
      exit
    }
    set names [read_list $open_file]
    set failed [read_list $failed_file]
    set handle [open $routes_file]
    set lines [split [read $handle] \n]
    close $handle

    # Generated vias first, so that the wires can name them
    set via_name ""
    set boxes {}
    foreach line [concat $lines [list "blockvia"]] {
      set words [split $line]
      if {[lindex $words 0] eq "box"} {
        lappend boxes [lrange $words 1 end]
        continue
      }
      if {$via_name ne ""} {
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          set via [odb::dbVia_create $block $via_name]
          foreach box $boxes {
            lassign $box layer_name x1 y1 x2 y2
            odb::dbBox_create $via [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
          }
          puts "ECO: via $via_name created"
        } elseif {[llength [$via getBoxes]] != [llength $boxes]} {
          stage_error "ECO: via $via_name differs from the one of the held route"
        }
        set via_name ""
        set boxes {}
      }
      if {[lindex $words 0] eq "blockvia"} { set via_name [lindex $words 1] }
    }

    # Wires
    set encoder [odb::new_dbWireEncoder]
    set routed {}
    set net ""
    foreach line $lines {
      set words [split $line]
      switch [lindex $words 0] {
        net {
          set net [$block findNet [lindex $words 1]]
          if {$net eq "NULL"} { stage_error "ECO: no net [lindex $words 1]" }
          if {[$net getWire] ne "NULL"} { stage_error "ECO: [$net getName] has a wire already" }
          $encoder begin [odb::dbWire_create $net]
          set junctions [dict create]
        }
        path {
          $encoder newPath [$tech findLayer [lindex $words 1]] [lindex $words 2]
        }
        junction {
          $encoder newPath [dict get $junctions [lindex $words 1]] [lindex $words 3]
        }
        short {
          $encoder newPathShort [dict get $junctions [lindex $words 1]] [$tech findLayer [lindex $words 2]] [lindex $words 3]
        }
        vwire {
          $encoder newPathVirtualWire [dict get $junctions [lindex $words 1]] [$tech findLayer [lindex $words 2]] [lindex $words 3]
        }
        point {
          dict set junctions [lindex $words 1] [$encoder addPoint {*}[lrange $words 2 end]]
        }
        techvia {
          set via [$tech findVia [lindex $words 2]]
          if {$via eq "NULL"} { stage_error "ECO: no technology via [lindex $words 2]" }
          dict set junctions [lindex $words 1] [$encoder addTechVia $via]
        }
        via {
          set via [$block findVia [lindex $words 2]]
          if {$via eq "NULL"} { stage_error "ECO: no via [lindex $words 2]" }
          dict set junctions [lindex $words 1] [$encoder addVia $via]
        }
        rect {
          $encoder addRect {*}[lrange $words 1 end]
        }
        end {
          $encoder end
          lappend routed [$net getName]
        }
      }
    }
    set routed [lsort $routed]
    set expected {}
    foreach net_name $names {
      if {$net_name ni $failed} { lappend expected $net_name }
    }
    set expected [lsort $expected]
    if {$routed ne $expected} {
      stage_error "ECO: [llength $routed] nets in the route file, [llength $expected] routed clean"
    }
    puts "ECO: wires of [llength $routed] nets from held route run $run"

    # Kept nets in violations lose their wires for the next run.
    if {[llength $failed]} {
      set released 0
      foreach net_name $failed {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { stage_error "ECO: no net $net_name" }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr released
        }
      }
      puts "ECO: [llength $failed] nets left open for the next run, $released of them kept nets let go"
      write_db $build/${name}_held_$run.odb
      exit
    }
    set left [open_nets $block]
    if {[llength $left]} { stage_error "ECO: [llength $left] nets still open, such as [lindex $left 0]" }
    check_antennas -report_file $build/reports/${name}_antennas.rpt
    odb::dbProperty_destroy [odb::dbBoolProperty_find $block eco_edited]
    save_stage $name
  }

  default { stage_error "ECO: unknown held route step $step" }
}
