{
  "top": "rs_encoder",
  "files": [
    "rtl/rs_clock_gate.sv",
    "rtl/rs_sync.sv",
    "rtl/rs_reset_sync.sv",
    "rtl/rs_bank.sv",
    "rtl/rs_skew_table.sv",
    "rtl/rs_twiddle.sv",
    "rtl/rs_butterfly_lane.sv",
    "rtl/rs_butterfly.sv",
    "rtl/rs_read_xbar.sv",
    "rtl/rs_write_xbar.sv",
    "rtl/rs_ingress.sv",
    "rtl/rs_egress.sv",
    "rtl/rs_scheduler.sv",
    "rtl/rs_regs.sv",
    "rtl/rs_ring_slave.sv",
    "rtl/rs_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rs_encoder_tb",
    "files": [
      "tb/rs_encoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=codes",
      "+test=backpressure",
      "+test=registers",
      "+test=disable",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=framing",
      "+test=skew_ignored",
      "+test=random_skew",
      "+test=skew_readback",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rs_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rs_encoder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_beat",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
