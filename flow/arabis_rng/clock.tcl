# arabis_rng clock trees
# Four register trees start at the scan clock muxes (root, half, quarter and
# APB), and the clock generator sits on a short tap of the raw clk_root.

set block [ord::get_db_block]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx12f_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
set driver_buffer BUFx16f_ASAP7_75t_L

# Divider flops
# The kit's strongest flop with a true output drives each divided mux, in
# SLVT, and the synthesized output inverter is turned round to give the
# complement to the next-state logic. The divider path from the generator
# tap to the mux was 185 ps at SS in trial-8, and every picosecond of it
# adds to the divided trees' offset from the root tree.
foreach name {u_clock_reset.half_divider_reg u_clock_reset.quarter_divider_reg} {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} { stage_error "no divider flop $name" }
  set clock_net [[$flop findITerm CLK] getNet]
  set data_net [[$flop findITerm D] getNet]
  set complement [[$flop findITerm QN] getNet]
  set inverter ""
  foreach iterm [$complement getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match INV* $master]} { set inverter [$iterm getInst] }
  }
  if {$inverter eq ""} { stage_error "no output inverter on $name" }
  set true_net [[$inverter findITerm Y] getNet]
  lassign [$flop getLocation] x y
  odb::dbInst_destroy $flop
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQx4_ASAP7_75t_SL] $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm Q] connect $true_net
  [$inverter findITerm A] disconnect
  [$inverter findITerm Y] disconnect
  [$inverter findITerm A] connect $true_net
  [$inverter findITerm Y] connect $complement
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
}

# Divided muxes in SLVT
foreach mux {u_mux_half u_mux_quarter} {
  set cell [$block findInst u_clock_reset.$mux.u_cell]
  $cell swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
}

# Scan clock delay
# Three BUFx2 stand in for the divider path in shift. On the routed trial-10
# block they gave 78 ps at SS where the divider gave 63 ps, so the divided
# trees sat 15 ps later against the root tree in shift than in func. Two of
# the three take SLVT.
foreach stage {0 1} {
  set cell [$block findInst "u_clock_reset.u_scan_delay.g_stage\\\[$stage\\\].u_cell"]
  if {$cell eq "NULL"} { stage_error "no scan clock delay stage $stage" }
  $cell setDoNotTouch 0
  $cell swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  $cell setDoNotTouch 1
}

# Sinks kept off the tree builder
# The builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops that exchange data with them, and it would delay the
# generator to the latency of the root tree behind the mux. Both leave their
# nets here and come back once the trees are built.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
  } elseif {[$inst findITerm CLK] ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
            && [clock_domain $inst] eq ""} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  lappend held [list $pin [$pin getNet]]
  $pin disconnect
}

# Outlying registers
# A register far from the rest of its tree stretches the region that the
# builder spreads the tree over. In trial-10 the APB reset synchronizer sat
# by the muxes, 170 um from the 86 other APB registers, so the APB leaf
# buffers stood 60 to 77 um from their registers and 63 clock pins saw up to
# 107 ps of slew at TT. Such a register leaves its net here and gets a buffer
# of its own beside it once the trees are built, like an SRAM.
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set outlier_min [ord::microns_to_dbu 60]
set outliers {}
foreach {mux clock} $scan_clock_muxes {
  set net [[[$block findInst $mux] findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 10} continue
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set center_x [percentile $xs 0.5]
  set center_y [percentile $ys 0.5]
  set distances [lmap x $xs y $ys { expr {abs($x - $center_x) + abs($y - $center_y)} }]
  set limit [expr {max($outlier_min, 3 * [percentile $distances 0.9])}]
  foreach iterm $sinks distance $distances {
    if {$distance <= $limit} continue
    lappend outliers [list $iterm $net]
    $iterm disconnect
    puts [format "Clock: %s held off the %s tree, %.1f um from its median" \
      [[$iterm getInst] getName] $clock [ord::dbu_to_microns $distance]]
  }
}

# Clock gates
# The RTL's ICGx1 gates drive whole rotator lanes, and the tree builder pads
# the ungated registers to the gated ones, so the gates are made strong.
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Generator tap
# The generator flops go back on the clk_root port net, ahead of the root tree.
foreach entry $held {
  lassign $entry pin net
  if {![[[$pin getInst] getMaster] isBlock]} { $pin connect $net }
}

# Generator padding
# The generator flops sit on the early tap, about 270 ps ahead of the root
# registers that also take run_next (phase counter, reset hold, qphase_out).
# Their outputs get hold padding here, ahead of the gate where qphase_in
# joins run_next, because hold repair would otherwise pad the joined net and
# spend the qphase_in budget into the root registers.
set generator_pads 3
foreach name {u_clock_reset.running_reg u_clock_reset.arm_reset_reg u_clock_reset.arm_async_reset_reg} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { stage_error "no generator flop $name" }
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  lassign [$output getAvgXY] found x y
  set tag [string map {u_clock_reset. "" _reg ""} $name]
  for {set pad 0} {$pad < $generator_pads} {incr pad} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [[$output getNet] getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name genpad_${tag}_$pad -net_name genpad_net_${tag}_$pad
  }
}

# Nets of a tree one level above its leaves: they drive the buffers whose
# nets reach register clock pins.
proc upper_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set below {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend below $output }
    }
    foreach output $below {
      foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"
            && ![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend found $net
          break
        }
      }
    }
    lappend pending {*}$below
  }
  return [lsort -unique $found]
}

# SRAM and outlying register clocks
# Each SRAM gets a strong buffer of its own in place of a leaf buffer, fed
# from the nearest net one level above the leaves. The buffer stands at the
# SRAM's clock pin, so that the long wire hangs on the upper net, loaded by
# one buffer input, and not on the 25 fF clock pin: placed beside the upper
# net's driver in trial-9, it left the half tree's four far banks (84 to
# 120 um) at 409.6 ps at SS, 65 ps after the tree's mean. An outlying
# register is fed the same way through a small buffer beside it.
set own_sinks $outliers
foreach entry $held {
  if {[[[[lindex $entry 0] getInst] getMaster] isBlock]} { lappend own_sinks $entry }
}
set candidates {}
foreach entry $own_sinks {
  lassign $entry pin root
  if {![dict exists $candidates $root]} { dict set candidates $root [upper_nets $root] }
}
set own_buffers 0
set own_sources {}
foreach entry $own_sinks {
  lassign $entry pin root
  set inst [$pin getInst]
  set macro [[$inst getMaster] isBlock]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [dict get $candidates $root] {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { set best $root }
  set master [expr {$macro ? $root_buffer : $pad_buffer}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_own_$own_buffers"]
  set net [odb::dbNet_create $block "clknet_own_$own_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  if {$macro} { set x [expr {$x - [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]}] }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set own_sources [$buffer getName] [list $best $inst [[$pin getMTerm] getName]]
  puts [format "Clock: %s from %s, %.1f um away" [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr own_buffers
}

# Far sinks
# A tree buffer's cluster can take in a lone register far from the rest, and
# that register then sees a slow clock edge (86 ps at TT on the APB reset
# synchronizer, 115 um from its leaf buffer in trial-8, against 60 ps).
# Registers over 80 um from their tree buffer get a buffer beside them.
set far_limit [ord::microns_to_dbu 80]
set far_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $pad_buffer -net [$net getName] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_far_$far_buffers -net_name clknet_far_$far_buffers
    incr far_buffers
  }
}
puts "Clock: $far_buffers far registers get a buffer of their own"

# Spread leaves
# A leaf buffer whose registers spread over more than 35 um drives up to
# 23 fF, and its registers arrived 35 ps after the root tree's mean in the
# first build of trial-9, so such a leaf takes the next drive strength.
set spread_limit [ord::microns_to_dbu 35]
set upsized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  if {![regexp {^BUFx8_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread <= $spread_limit} continue
  $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
  incr upsized
}
puts "Clock: $upsized spread leaf buffers upsized"

# Tree drivers
# The mux cells are weak, so a strong buffer beside each one drives its tree.
foreach mux {u_mux_root u_mux_half u_mux_quarter u_mux_apb} {
  set output [[$block findInst u_clock_reset.$mux.u_cell] findITerm Y]
  lassign [$output getAvgXY] found x y
  insert_buffer -buffer_cell $driver_buffer -net [[$output getNet] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkdrive_$mux -net_name clknet_drive_$mux
}

# Divided trees in SLVT
# The divided trees start about a divider delay behind the root tree, so
# their buffers, drivers included, take the faster flavour of the same size.
proc tree_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
      lappend found $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  return $found
}
set swapped 0
foreach mux {u_mux_half u_mux_quarter} {
  set output [[$block findInst u_clock_reset.$mux.u_cell] findITerm Y]
  foreach inst [tree_buffers [$output getNet]] {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL faster]} continue
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
  }
}
puts "Clock: $swapped divided tree buffers in SLVT"
global_connect
detailed_placement

# Late SRAMs and outlying registers
# One whose clock arrives more than 15 ps after its register tree's mean at
# the slow corner takes its buffer's input from the net one level further
# up, a buffer stage earlier. This comes ahead of the balance, since a move
# hangs a long wire on an upper net and delays the whole tree (about 9 ps on
# the half tree in trial-10, where it came after).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set generator [generator_registers]
set late_limit 15.0
set moved 0
dict for {buffer_name entry} $own_sources {
  lassign $entry source sink pin_name
  set buffer [$block findInst $buffer_name]
  set clock [clock_domain $sink $pin_name]
  if {$clock eq ""} { stage_error "no register tree found for [$sink getName]" }
  set mean [lindex [clock_arrivals $clock slow $generator] 0]
  set pin [get_pins [$sink getName]/$pin_name]
  set arrival [pin_clock_arrival $pin $clock slow]
  puts [format "Clock: %s at %.1f ps, %s mean %.1f ps" [$sink getName] $arrival $clock $mean]
  if {$arrival - $mean <= $late_limit} continue
  set input [[[$source getFirstOutput] getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set parent [$input getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $parent
  estimate_parasitics -placement
  set arrival [pin_clock_arrival $pin $clock slow]
  puts [format "Clock: %s moved up to %s, now at %.1f ps" [$sink getName] [$parent getName] $arrival]
  incr moved
}
puts "Clock: $moved own buffers moved one level up"

# Tree balance
# Crossings among clk_root, clk_half and clk_quarter are timed in one root
# period, so the register trees must arrive together. Each tree but the
# latest is padded with buffers at its mux output until its mean arrival at
# the slow corner meets its target. The root padding sits below the
# generator tap, so it does not delay the dividers, and the root tree stops
# at 345 ps, the top of its planned range, even when the quarter tree is
# later. The half tree exchanges data with the root tree alone, so it is
# padded to the root tree and not to the latest one: padded to the quarter
# tree in trial-10, it came 37 ps after the root tree on the routed block.
# The APB tree follows the quarter tree, because in shift every tree runs on
# scan_clk and the APB registers exchange data with the quarter domain.
set balanced {clk_root u_clock_reset.u_mux_root.u_cell clk_half u_clock_reset.u_mux_half.u_cell clk_quarter u_clock_reset.u_mux_quarter.u_cell pclk u_clock_reset.u_mux_apb.u_cell}
set pad_step 22.0
set root_arrival_max 345.0
set pad_count 0
set added {}
set before {}
set steps {}
for {set round 0} {$round < 3} {incr round} {
  set means {}
  foreach {clock mux} $balanced {
    dict set means $clock [lindex [clock_arrivals $clock slow $generator] 0]
  }
  set latest [expr {max([dict get $means clk_root], [dict get $means clk_quarter])}]
  set root_target [expr {min($latest, $root_arrival_max)}]
  set targets [dict create clk_root $root_target clk_half $root_target clk_quarter $latest pclk $latest]
  puts "Clock balance, round $round: [dict map {clock mean} $means { format %.1f $mean }]"

  # Each tree's step is measured on its own buffers of the round before.
  dict for {clock count} $added {
    set step [expr {([dict get $means $clock] - [dict get $before $clock]) / $count}]
    if {$step > 5.0} { dict set steps $clock $step }
  }
  set before $means
  set added {}

  foreach {clock mux} $balanced {
    set step [expr {[dict exists $steps $clock] ? [dict get $steps $clock] : $pad_step}]
    set count [expr {int(round(([dict get $targets $clock] - [dict get $means $clock]) / $step))}]
    if {$count <= 0} continue
    dict set added $clock $count
    set output [[$block findInst $mux] findITerm Y]
    lassign [$output getAvgXY] found x y
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $pad_buffer -net [[$output getNet] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkpad_${clock}_$pad_count -net_name clknet_pad_${clock}_$pad_count
      incr pad_count
    }
  }
  if {![dict size $added]} break
  detailed_placement
  estimate_parasitics -placement
}
