{
  "top": "vitreous_dpd",
  "files": [
    "rtl/vitreous_dpd.v",
    "rtl/dpd_clock_reset.v",
    "rtl/dpd_clock_divider.v",
    "rtl/dpd_clock_mux.v",
    "rtl/dpd_test_clock_mux.v",
    "rtl/dpd_clock_gate.v",
    "rtl/dpd_reset_sync.v",
    "rtl/dpd_sync.v",
    "rtl/dpd_stream_rx.v",
    "rtl/dpd_stream_tx.v",
    "rtl/dpd_registers.v",
    "rtl/dpd_scheduler.v",
    "rtl/dpd_ref_capture.v",
    "rtl/dpd_obs_capture.v",
    "rtl/dpd_async_fifo.v",
    "rtl/dpd_basis.v",
    "rtl/dpd_givens_array.v",
    "rtl/dpd_array_sequencer.v",
    "rtl/dpd_boundary_unit.v",
    "rtl/dpd_inv_sqrt_seed.v",
    "rtl/dpd_rotation_cell.v",
    "rtl/dpd_back_substitution.v",
    "rtl/dpd_sram_256x128.v",
    "rtl/dpd_sram_256x64.v",
    "rtl/dpd_sram_128x64_2p.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "orx_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "orx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vitreous_dpd_tb",
    "files": [
      "tb/vitreous_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=mode_switch",
      "+test=core_reset",
      "+test=orx_reset",
      "+test=resets_together +seed=1",
      "+test=orx_phase",
      "+test=stall",
      "+test=stream_errors",
      "+test=collisions",
      "+test=quiet_neighbor",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_arith.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vitreous_dpd_impl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refresh_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
