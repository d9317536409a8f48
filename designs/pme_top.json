{
  "top": "pme_top",
  "files": [
    "rtl/common/pme_pkg.sv",
    "rtl/common/pme_clock_gate.sv",
    "rtl/common/pme_sram.sv",
    "rtl/common/pme_sync.sv",
    "rtl/common/pme_reset_sync.sv",
    "rtl/common/pme_flag_transfer.sv",
    "rtl/slice/pme_slice.sv",
    "rtl/slice/pme_slice_buffer.sv",
    "rtl/slice/pme_slice_compressor.sv",
    "rtl/slice/pme_slice_correlator.sv",
    "rtl/slice/pme_slice_descrambler.sv",
    "rtl/slice/pme_slice_jobs.sv",
    "rtl/slice/pme_slice_lag.sv",
    "rtl/slice/pme_slice_power.sv",
    "rtl/slice/pme_slice_replay.sv",
    "rtl/slice/pme_slice_sine_table.sv",
    "rtl/top/pme_top.sv",
    "rtl/top/pme_top_arbiter.sv",
    "rtl/top/pme_top_channel.sv",
    "rtl/top/pme_top_combiner.sv",
    "rtl/top/pme_top_egress.sv",
    "rtl/top/pme_top_gated_register.sv",
    "rtl/top/pme_top_ingress.sv",
    "rtl/top/pme_top_register_word.sv",
    "rtl/top/pme_top_registers.sv",
    "rtl/top/pme_top_station.sv",
    "rtl/top/pme_top_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "aclk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pme_top_tb",
    "files": [
      "model/pme_model_pkg.sv",
      "tb/pme_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overtake",
      "+test=close_stall",
      "+test=drops",
      "+test=ring_limit",
      "+test=lanes",
      "+test=axi",
      "+test=same_cycle",
      "+test=backpressure",
      "+test=core_reset",
      "+test=register_reset",
      "+test=priority"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "pme_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pme_top/config.mk",
    "sdc": [
      "constraints/pme_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Optimization of a VLIW Loop Instruction Prefetch Structure, section 3.2"
    ]
  }
}
