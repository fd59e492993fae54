# arabis_rng ECO edits
# Setup is repaired only in the slow func round, with no margin, since the
# parasitics are extracted as sign-off extracts them. Electrical repair comes
# first there, because its buffers change the paths that setup repair sees,
# and it keeps the headroom of the global-route repair, since the last round
# routes the block again.
if {$slow && !$shift} {
  unset_case_analysis [get_ports {scan_en scan_in*}]
  repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
  set_case_analysis 0 [get_ports {scan_en scan_in*}]
  repair_timing -setup -setup_margin 0 -max_passes $repair_passes -skip_buffer_removal
}
repair_timing -hold -hold_margin $eco_hold_margin -max_passes $repair_passes
