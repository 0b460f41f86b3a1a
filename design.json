{
  "top": "gypsum_pnt",
  "files": [
    "rtl/axil_regs.sv",
    "rtl/buffer_memories.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/compensator.sv",
    "rtl/complex_multiplier.sv",
    "rtl/correlation_accumulator.sv",
    "rtl/estimator_array.sv",
    "rtl/estimator_schedule.sv",
    "rtl/gypsum_pnt.sv",
    "rtl/half_queue.sv",
    "rtl/ingress.sv",
    "rtl/ingress_skid.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_lane.sv",
    "rtl/output_skid.sv",
    "rtl/pass_control.sv",
    "rtl/pass_engine.sv",
    "rtl/pass_reader.sv",
    "rtl/pass_settings.sv",
    "rtl/reciprocal_pipeline.sv",
    "rtl/reequalizer.sv",
    "rtl/reset_sync.sv",
    "rtl/scale_multiplier.sv",
    "rtl/solver.sv",
    "rtl/solver_cmac.sv",
    "rtl/solver_csa_tree.sv",
    "rtl/solver_multiply.sv",
    "rtl/solver_normalize.sv",
    "rtl/solver_recip.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/stats_memory.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap.sv",
    "rtl/tracker_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_axil",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gypsum_pnt_tb",
    "files": [
      "tb/memory_faults.sv",
      "tb/bench_pkg.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/axil_master.sv",
      "tb/jtag_master.sv",
      "tb/gypsum_pnt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=levels +seed=1",
      "+test=zeros +seed=2",
      "+test=sigma0 +seed=3",
      "+test=restart",
      "+test=reset_length",
      "+test=reset_axil",
      "+test=tap_mbist",
      "+test=mbist_fault",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pnt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
