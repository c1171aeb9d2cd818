{
  "top": "eci",
  "files": [
    "build/850/src/rtl/eci_sync.v",
    "build/850/src/rtl/eci_clock_gate.v",
    "build/850/src/rtl/eci_ram_128x64.v",
    "build/850/src/rtl/eci_ram_64x64.v",
    "build/850/src/rtl/eci_stamp.v",
    "build/850/src/rtl/eci_pacer.v",
    "build/850/src/rtl/eci_lane.v",
    "build/850/src/rtl/eci_ack_fifo.v",
    "build/850/src/rtl/eci_delay.v",
    "build/850/src/rtl/eci_verdict.v",
    "build/850/src/rtl/eci_slice_regs.v",
    "build/850/src/rtl/eci_slice.v",
    "build/850/src/rtl/eci_reset.v",
    "build/850/src/rtl/eci_pipe.v",
    "build/850/src/rtl/eci_flag_arb.v",
    "build/850/src/rtl/eci_class_table.v",
    "build/850/src/rtl/eci_cfg.v",
    "build/850/src/rtl/eci.v"
  ],
  "inc": [
    "build/850/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/850/src/tb/eci_tb.sv"
    ],
    "inc": [
      "build/850/src/tb",
      "build/850/src/rtl"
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
  "model": "build/850/src/tb/eci_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "eci_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eci.tcl",
    "sdc": [
      "constraints/eci_func_850.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_gevents_per_s",
    "claimed": 3.4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
