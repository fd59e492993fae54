# Power grid
source flow/lib.tcl
load_stage 2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# global_connect passes over untouchable cells, so the scan clock delay is
# released while its supplies are joined.
set untouchable [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $untouchable { $inst setDoNotTouch 0 }
global_connect
foreach inst $untouchable { $inst setDoNotTouch 1 }
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6 across the whole core and over the
# macros, M7 ties, and M8 and M9 straps that are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches keep the V6 and V8 arrays within the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The SRAM supply pins are M4 bars across each macro, reached from the M5
# straps that run over it.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    stage_error "power grid $net: $message"
  }
}

save_stage 3_pdn
