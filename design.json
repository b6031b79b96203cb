{
  "top": "rze",
  "files": [
    "rtl/rze_pkg.sv",
    "rtl/rze_sync.sv",
    "rtl/rze_reset_sync.sv",
    "rtl/rze_icg.sv",
    "rtl/rze_clock_mux.sv",
    "rtl/rze_sram.sv",
    "rtl/rze_ring_node.sv",
    "rtl/rze_stripe_ctrl.sv",
    "rtl/rze_stripe_writer.sv",
    "rtl/rze_mbist.sv",
    "rtl/rze_linebuf.sv",
    "rtl/rze_window.sv",
    "rtl/rze_direction.sv",
    "rtl/rze_recon.sv",
    "rtl/rze_phase_interp.sv",
    "rtl/rze_out_fifo.sv",
    "rtl/rze.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rze_tb",
    "files": [
      "tb/rze_tb_pkg.sv",
      "tb/fakeram_256x64.sv",
      "tb/rze_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=zooms",
      "+test=backtoback",
      "+test=frame",
      "+test=outer",
      "+test=malformed",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=mbist",
      "+test=frameend",
      "+test=ring",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rze_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
