# arabis_rng block settings, read by Yosys and OpenROAD

set design arabis_rng
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# LVT comes first, so flops and clock buffers are LVT.
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set slvt_max_share 0.35

set cell_lefs {}
set slow_libs {}
set fast_libs {}
foreach tag $vt_tags {
  set vt [dict get $vt_names $tag]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach {corner group} {SS slow_libs FF fast_libs} {
    lappend $group \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# SRAM macros have one typical view, loaded at both corners
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x28}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Synthesis
set clock_period_ps 888.888
set flop_dont_use {DFFHQx4_* DFFLQx4_*}
set dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL*} $flop_dont_use]
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L
set clock_input_buffer BUFx12f_ASAP7_75t_L
set synchronizer_modules {reset_sync sync_2ff}

# Constraints by mode
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# Floorplan
# Every revision keeps version 1.0's outline (280.26 x 140.13 um), so the
# block drops into the chip's floorplan unchanged. Sizing the core from each
# new netlist let synthesis noise move the die across its area limit.
set core_rows 511
set aspect_ratio 2.0
set core_margin_x 2.16
set core_margin_y 1.08
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Scan
set scan_chains 16
set lockup_latch DLLx1_ASAP7_75t_L

# Timing repair
# Passes are capped, so a stage ends in bounded time while the RTL still
# misses its clock by far.
set setup_margin_ps 10
set hold_margin_ps 10
# Shift hold on global routes came out 14 ps worse on the extracted routing
# of trial-9 (scan_in[8] into an SI pin at SS: -3.85 ps after a 10 ps
# margin), so shift paths, whose setup has microseconds to spare, get more.
set shift_hold_margin_ps 20
# Slew and capacitance are repaired on global routes with headroom, since
# the detailed routes of trial-9 and of its ECO round moved wires and raised
# the slew at SS past the limit on nets that global routing had left under.
set slew_margin_percent 15
set cap_margin_percent 15
set repair_passes 10
set hold_buffers {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Scan clock muxes and the functional clock behind each
set scan_clock_muxes {
  u_clock_reset.u_mux_root.u_cell clk_root
  u_clock_reset.u_mux_half.u_cell clk_half
  u_clock_reset.u_mux_quarter.u_cell clk_quarter
  u_clock_reset.u_mux_apb.u_cell pclk
}
