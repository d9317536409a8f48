{
  "top": "pme_slice",
  "files": [
    "rtl/common/pme_pkg.sv",
    "rtl/common/pme_clock_gate.sv",
    "rtl/common/pme_sram.sv",
    "rtl/slice/pme_slice.sv",
    "rtl/slice/pme_slice_buffer.sv",
    "rtl/slice/pme_slice_compressor.sv",
    "rtl/slice/pme_slice_correlator.sv",
    "rtl/slice/pme_slice_descrambler.sv",
    "rtl/slice/pme_slice_jobs.sv",
    "rtl/slice/pme_slice_lag.sv",
    "rtl/slice/pme_slice_power.sv",
    "rtl/slice/pme_slice_replay.sv",
    "rtl/slice/pme_slice_sine_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pme_top_tb",
    "files": [
      "rtl/common/pme_sync.sv",
      "rtl/common/pme_reset_sync.sv",
      "rtl/common/pme_flag_transfer.sv",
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
      "rtl/top/pme_top_window.sv",
      "model/pme_model_pkg.sv",
      "tb/pme_top_tb.sv"
    ],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pme_slice/config.mk",
    "sdc": [
      "constraints/pme_slice_func.sdc"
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
