{
  "top": "rs_encoder",
  "files": [
    "build/eco/rtl/rs_clock_gate.sv",
    "build/eco/rtl/rs_sync.sv",
    "build/eco/rtl/rs_reset_sync.sv",
    "build/eco/rtl/rs_bank.sv",
    "build/eco/rtl/rs_skew_table.sv",
    "build/eco/rtl/rs_twiddle.sv",
    "build/eco/rtl/rs_butterfly_lane.sv",
    "build/eco/rtl/rs_butterfly.sv",
    "build/eco/rtl/rs_read_xbar.sv",
    "build/eco/rtl/rs_write_xbar.sv",
    "build/eco/rtl/rs_ingress.sv",
    "build/eco/rtl/rs_egress.sv",
    "build/eco/rtl/rs_scheduler.sv",
    "build/eco/rtl/rs_regs.sv",
    "build/eco/rtl/rs_ring_slave.sv",
    "build/eco/rtl/rs_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
      "build/eco/tb/rs_encoder_tb.sv"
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
      "+test=skew_tables",
      "+test=skew_readback",
      "+test=counter_clear",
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
      "constraints/rs_encoder_1200_func.sdc"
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
