# Repair on the built tree, at the corner and in the mode that FLOW_CORNERS
# and HOLD_SDC name
# The kit's hold buffers are barred from synthesis with the other fractional
# sizes. Hold repair may use them, since one gives the delay of several plain
# buffers in one site. Each pass keeps setup only at its own corner.
source flow/lib.tcl
set ::clock_tree_built 1
set input $::env(HOLD_IN)
set name $::env(HOLD_OUT)
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : $sdc_func}]
load_stage $input.odb $sdc
set_propagated_clock [all_clocks]

# Parasitics
# After the tree they come from placement. Ahead of detailed routing each
# session routes globally again, since detailed routing rebuilds every wire
# and an ECO on the routed block costs a full detailed route.
set routed [expr {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)}]
proc update_parasitics {} {
  global routed signal_layers clock_layers
  if {$routed} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
update_parasitics

# Hold runs at the slow corner first, then at the fast corner, in func and
# then in shift, and a last slow pass repairs setup without removing
# buffers, so that the hold buffers stay. The first session on global
# routes also mends slew and capacitance, with the func case values on the
# scan inputs lifted: with them, long stitches into SI pins kept up to
# 0.71 ns of slew at SS in trial-9.
unset_dont_use [get_lib_cells $hold_buffers]
foreach step $::env(REPAIR) {
  switch $step {
    design {
      unset_case_analysis [get_ports {scan_en scan_in*}]
      repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
      set_case_analysis 0 [get_ports {scan_en scan_in*}]
    }
    setup { repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes -skip_buffer_removal }
    hold {
      set margin [expr {$sdc eq $sdc_shift ? $shift_hold_margin_ps : $hold_margin_ps}]
      repair_timing -hold -hold_margin $margin -max_passes $repair_passes
    }
    default { stage_error "unknown repair $step" }
  }
}
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_vt_share

update_parasitics
report_stage $name
save_stage $name
