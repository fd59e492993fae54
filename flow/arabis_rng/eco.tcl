# arabis_rng ECO edits on the extracted database
# Setup and hold misses left after routing are repaired on the extracted
# parasitics, and the incremental route then connects the new and resized cells.
repair_timing -setup -setup_margin 0 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin_ps -max_passes $repair_passes
