{
  "top": "arabis_rng",
  "files": [
    "rtl/arabis_tables_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_delay.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x28.sv",
    "rtl/clock_reset.sv",
    "rtl/apb_regs.sv",
    "rtl/pilot_generator.sv",
    "rtl/slot_match.sv",
    "rtl/probe_list.sv",
    "rtl/ingress_gearbox.sv",
    "rtl/ingress.sv",
    "rtl/detector_cordic_stage.sv",
    "rtl/detector.sv",
    "rtl/estimate_store.sv",
    "rtl/rotator_lane.sv",
    "rtl/rotator_bank.sv",
    "rtl/tap_unit.sv",
    "rtl/tap_fifo.sv",
    "rtl/egress.sv",
    "rtl/arabis_rng.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_root", "period_ns": 0.888888, "target_ns": 0.888888},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "arabis_rng_tb",
    "files": ["model/arabis_model_pkg.sv", "tb/arabis_traffic_pkg.sv", "tb/arabis_rng_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=resets", "+test=qphase", "+test=apb_reset", "+test=slow_tap", "+test=swap_race",
                 "+test=probe_mix", "+test=full_scale", "+test=before_commit", "+test=overlap", "+test=result_race",
                 "+test=scan_clock"]
  },
  "spec": "doc/specification.rst",
  "model": "model/arabis_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
