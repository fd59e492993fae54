# arabis_rng ECO edits
# Hold is repaired at either corner, and setup only in the slow round, with no
# margin, since the parasitics are extracted.
if {"slow" in $::env(FLOW_CORNERS)} {
  repair_timing -setup -setup_margin 0 -max_passes $repair_passes -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin_ps -max_passes $repair_passes
