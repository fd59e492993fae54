# Floorplan: outline, macros, pins, taps and scan flops
source flow/lib.tcl

read_views
read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc_func
set_wire_estimates

# Scan flops
# Every DFFHQN behind a scan clock mux becomes the SDFH of the same drive and
# Vt, with SE on scan_en. The flops of the reset and two-flop synchronizers
# and the clock generator, which runs on the raw clk_root, keep their cells.
# The swap comes ahead of the outline, so that the core is sized for the
# larger scan cells.
set block [ord::get_db_block]
set skip {}
set file [open $build/1_synth.scan_skip]
foreach name [split [read $file] \n] {
  if {$name ne ""} { dict set skip $name 1 }
}
close $file
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set kept 0
set unscanned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $skip [string map {\\ ""} $name]]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[clock_domain $inst] eq ""} {
    incr unscanned
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  $inst rename "${name}.plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFH, $kept synchronizer flops and $unscanned generator flops kept"
if {$kept != [dict size $skip]} {
  stage_error "[dict size $skip] synchronizer flops listed, $kept found"
}

source flow/$design/floorplan.tcl
check_macros

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole block, so each load
# gets its own before placement.
foreach {cell pin} [concat $tie_hi $tie_lo] {
  set lib [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $lib/$cell/$pin
}

# Synthesis buffers
# ABC buffers wide fanouts as long chains, so its buffers go and repair_design
# builds proper trees after placement. The kit cells that the RTL instantiates
# in its wrappers (clock muxes, clock gates, the scan clock delay) stay.
set wrapped [lmap inst [[ord::get_db_block] getInsts] {
  expr {[regexp {\.u_(cell|select_inv)$} [$inst getName]] ? $inst : [continue]}
}]
foreach inst $wrapped { $inst setDoNotTouch 1 }
remove_buffers

# The scan clock delay stands in for the divider in shift, and timing repair
# would take its buffers out, so it stays untouched for the rest of the flow.
foreach inst $wrapped {
  if {![string match *u_scan_delay.* [$inst getName]]} { $inst setDoNotTouch 0 }
}

check_constraints
report_stage 2_floorplan
save_stage 2_floorplan
