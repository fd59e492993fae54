# arabis_rng outline, macros and pins

set block [ord::get_db_block]

# Outline
# A core of core_rows rows at 2:1, with the long side west to east, so its
# width is a whole number of sites. The starting utilization of cells with
# their scan flops and macros is recorded for the floorplan check.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.270
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$aspect_ratio * $core_height}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# The starting figures stay in the database for the floorplan check.
odb::dbDoubleProperty_create $block start_cell_area $cell_area
odb::dbDoubleProperty_create $block start_macro_area $macro_area
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros by master, numbered by instance name
set banks {}
set slot_tables {}
set result_tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram7_64x28" && [regexp {u_table(\d)} $name -> index]} {
    dict set slot_tables $index $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {u_result(\d)} $name -> index]} {
    dict set result_tables $index $inst
  }
}
if {[dict size $banks] != 8 || [dict size $slot_tables] != 2 || [dict size $result_tables] != 2} {
  stage_error "expected 8 banks, 2 slot tables and 2 result tables, found\
    [dict size $banks], [dict size $slot_tables] and [dict size $result_tables]"
}

# place_macro puts the pins on M4 tracks and rounds up by as much as one
# track (48 nm), so macros on the north edge are asked for one track lower.
set north_top [expr {$core_y1 - 0.048}]
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

proc width_of {inst} { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }

# Estimate banks
# Two rows of four across the middle of the die, flush with the north and
# south core edges. Each row is two mirrored pairs (MY then R0), so the pin
# edges of a pair face a shared channel. The gap between the pairs of the
# south row is where the clock enters, in the middle of the south edge.
set bank_width [width_of [dict get $banks 0]]
set bank_height [height_of [dict get $banks 0]]
set pin_channel 8.64
set pair_gap 8.64
set pair_width [expr {2 * $bank_width + $pin_channel}]
set bank_row_width [expr {2 * $pair_width + $pair_gap}]
set bank_row_x0 [expr {$core_x0 + ($core_width - $bank_row_width) / 2}]
set bank_row_x1 [expr {$bank_row_x0 + $bank_row_width}]
dict for {index inst} $banks {
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set side [expr {$index % 2}]
  set x [expr {$bank_row_x0 + $pair * ($pair_width + $pair_gap) + $side * ($bank_width + $pin_channel)}]
  set y [expr {$row == 0 ? $north_top - $bank_height : $core_y0}]
  place_at $inst $x $y [expr {$side == 0 ? "MY" : "R0"}]
}

# Slot tables
# Stacked in the north-west corner with their pins facing east, between the
# APB slave on the north edge and ingress on the west edge.
set table_height [height_of [dict get $slot_tables 0]]
dict for {index inst} $slot_tables {
  set y [expr {$north_top - ($index + 1) * $table_height - $index * 2 * $macro_halo}]
  place_at $inst $core_x0 $y MY
}

# Result tables
# At the north and south ends of the east edge, pins facing west, so the
# east pins run between them.
dict for {index inst} $result_tables {
  set x [expr {$core_x1 - [width_of $inst]}]
  set y [expr {$index == 0 ? $north_top - [height_of $inst] : $core_y0}]
  place_at $inst $x $y R0
}

foreach inst [concat [dict values $banks] [dict values $slot_tables] [dict values $result_tables]] {
  $inst setPlacementStatus FIRM
}

# Clock entry
# The clock generator, the scan clock muxes and the reset synchronizers are
# kept in the gap between the south bank pairs, beside the clk_root pin, so
# that the generator tap and the wires from the dividers to their muxes stay
# short.
set entry_x0 [expr {$bank_row_x0 + $pair_width + $macro_halo}]
set entry_x1 [expr {$bank_row_x0 + $pair_width + $pair_gap - $macro_halo}]
set entry [odb::dbRegion_create $block clock_entry]
odb::dbBox_create $entry [ord::microns_to_dbu $entry_x0] [ord::microns_to_dbu $core_y0] \
  [ord::microns_to_dbu $entry_x1] [ord::microns_to_dbu [expr {$core_y0 + 20}]]
set entry_group [odb::dbGroup_create $entry clock_entry]
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.* [$inst getName]]} { $entry_group addInst $inst }
}

source flow/$design/pins.tcl

# Rows and taps
# Rows stop one halo short of every macro, and each row piece gets a tap at
# both ends, so short rows beside macros are covered too.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
