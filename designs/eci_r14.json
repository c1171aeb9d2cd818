{
  "top": "eci",
  "files": [
    "build/r14/src/rtl/eci_sync.v",
    "build/r14/src/rtl/eci_clock_gate.v",
    "build/r14/src/rtl/eci_ram_128x64.v",
    "build/r14/src/rtl/eci_ram_64x64.v",
    "build/r14/src/rtl/eci_stamp.v",
    "build/r14/src/rtl/eci_pacer.v",
    "build/r14/src/rtl/eci_lane.v",
    "build/r14/src/rtl/eci_ack_fifo.v",
    "build/r14/src/rtl/eci_delay.v",
    "build/r14/src/rtl/eci_verdict.v",
    "build/r14/src/rtl/eci_slice_regs.v",
    "build/r14/src/rtl/eci_slice.v",
    "build/r14/src/rtl/eci_reset.v",
    "build/r14/src/rtl/eci_pipe.v",
    "build/r14/src/rtl/eci_flag_arb.v",
    "build/r14/src/rtl/eci_class_table.v",
    "build/r14/src/rtl/eci_cfg.v",
    "build/r14/src/rtl/eci.v"
  ],
  "inc": [
    "build/r14/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "egr_clk",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "egr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eci_tb",
    "files": [
      "build/r14/src/tb/eci_tb.sv"
    ],
    "inc": [
      "build/r14/src/tb",
      "build/r14/src/rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=b2b",
      "+test=classchg",
      "+test=incast2",
      "+test=saturate",
      "+test=expire",
      "+test=corerst +verilator+rand+reset+2",
      "+test=egrrst +verilator+rand+reset+2",
      "+test=config",
      "+test=renew",
      "+test=pacing",
      "+test=delay"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r14/src/tb/eci_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "eci_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eci.tcl",
    "sdc": [
      "constraints/eci_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_gevents_per_s",
    "claimed": 3.2
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
