{
  "top": "skua_ldm",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_control.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/crc.sv",
    "build/eco/src/rtl/config_decoder.sv",
    "build/eco/src/rtl/readout_framer.sv",
    "build/eco/src/rtl/core_regs.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/gated_register.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_512x16.sv",
    "build/eco/src/rtl/hist_bank.sv",
    "build/eco/src/rtl/lane_config.sv",
    "build/eco/src/rtl/lane_combiner.sv",
    "build/eco/src/rtl/phase_binner.sv",
    "build/eco/src/rtl/lane_counters.sv",
    "build/eco/src/rtl/skua_lane.sv",
    "build/eco/src/rtl/xbar_alloc.sv",
    "build/eco/src/rtl/drain_engine.sv",
    "build/eco/src/rtl/stream_out.sv",
    "build/eco/src/rtl/skua_ldm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.00, "target_ns": 8.00},
    {"port": "clk_link", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_link_n", "active": "low", "sync": false}],
  "bench": {
    "top": "skua_tb",
    "files": ["build/eco/src/tb/skua_ref_pkg.sv", "build/eco/src/tb/skua_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=drain_stall +seed=2",
      "+test=read_drain +seed=3",
      "+test=core_reset +seed=4",
      "+test=link_reset +seed=5",
      "+test=packets +seed=6",
      "+test=fixed_phase +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=saturation +seed=9",
      "+test=full_queue +seed=10",
      "+test=ring +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/histogram.py",
  "macros": ["skua_lane", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/skua_ldm/setup.tcl", "sdc": ["constraints/skua_ldm_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
