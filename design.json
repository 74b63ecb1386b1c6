{
  "top": "santolina_corr",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_decoder.sv",
    "rtl/code_sram.sv",
    "rtl/state_sram.sv",
    "rtl/mbist_seq.sv",
    "rtl/channel_loop.sv",
    "rtl/dump_unit.sv",
    "rtl/corr_engine.sv",
    "rtl/sample_fifo.sv",
    "rtl/host_spi.sv",
    "rtl/host_regs.sv",
    "rtl/jtag_tap.sv",
    "rtl/clock_reset.sv",
    "rtl/pad_ring.sv",
    "rtl/santolina_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "fe_clk", "period_ns": 30.547, "target_ns": 30.547},
    {"port": "jtag_tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "jtag_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "santolina_corr_tb",
    "files": ["tb/santolina_corr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=spi", "+test=jtag", "+test=fifo", "+test=mbist",
                 "+test=resets", "+test=errors", "+test=restart", "+test=rotation", "+test=writer",
                 "+test=triple"]
  },
  "spec": "doc/plan.rst",
  "model": "model/correlator_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/Makefile.inc", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_dropped_samples", "claimed": 0},
  "lineage": {"kind": "own", "documents": []}
}
