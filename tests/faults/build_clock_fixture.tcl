# Places clock_fixture.v and writes the good database and its faulty copies
source flow/arabis_rng/setup.tcl
suppress_message STA 1212
set out_dir $::env(FIXTURE_DIR)
file mkdir $out_dir

# Views
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $platform_dir/lef/fakeram7_64x28.lef
foreach lib $slow_libs { read_liberty $lib }
read_liberty $lib_dir/fakeram7_64x28.lib
read_verilog tests/cases/clock_fixture.v
link_design clock_fixture

# Floorplan
# The clock trees are written out in the netlist and balanced by hand, so no tree is built here.
# The core is 2:1 and sized for 53% with the slot table macro, like the block.
initialize_floorplan -site $site -die_area {0 0 22.14 11.34} -core_area {1.08 1.08 21.06 10.26}
source $platform_dir/openRoad/make_tracks.tcl
set table [[ord::get_db_block] findInst u_table]
$table setOrient R0
$table setLocation [ord::microns_to_dbu 1.08] [ord::microns_to_dbu 1.08]
$table setPlacementStatus FIRM
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0.5 -halo_width_y 0.5
place_pins -hor_layers M4 -ver_layers M5

# Placement
source $platform_dir/setRC.tcl
global_placement -density 0.9 -skip_io
detailed_placement
check_placement
write_db $out_dir/fixture.odb

# Fault: SLVT beyond its share
# Every cell with an SLVT twin is swapped for this copy and swapped back afterwards.
set originals {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_R $name] || [string match TAPCELL* $name]} continue
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  lappend originals $inst $master
}
write_db $out_dir/fixture_slvt.odb
foreach {inst master} $originals { $inst swapMaster $master }

# Fault: a late half register
# Four delay cells go in front of one clock pin of the half tree, so its skew and crossings break.
set block [ord::get_db_block]
set sink [$block findInst {h_reg\[0\]}]
set clock_pin [$sink findITerm CLK]
set previous [$clock_pin getNet]
set location [$sink getLocation]
foreach stage {0 1 2 3} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] late_stage_$stage]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  set next [odb::dbNet_create $block late_net_$stage]
  [$cell findITerm A] connect $previous
  [$cell findITerm Y] connect $next
  set previous $next
}
$clock_pin disconnect
$clock_pin connect $previous
detailed_placement
write_db $out_dir/fixture_late_sink.odb

# Fault: the slot table macro left out
odb::dbInst_destroy [$block findInst u_table]
write_db $out_dir/fixture_no_macro.odb
