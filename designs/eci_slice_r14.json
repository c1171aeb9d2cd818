{
  "top": "eci_slice",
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
    "build/r14/src/rtl/eci_slice.v"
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
    "port": "core_rst_clk_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "core_rst_egr_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "egr_rst_clk_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "egr_rst_egr_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "eci_tb",
    "files": [
      "build/r14/src/rtl/eci_reset.v",
      "build/r14/src/rtl/eci_pipe.v",
      "build/r14/src/rtl/eci_flag_arb.v",
      "build/r14/src/rtl/eci_class_table.v",
      "build/r14/src/rtl/eci_cfg.v",
      "build/r14/src/rtl/eci.v",
      "build/r14/src/tb/eci_tb.sv"
    ],
    "inc": [
      "build/r14/src/rtl",
      "build/r14/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eci_slice.tcl",
    "sdc": [
      "constraints/eci_slice_func.sdc"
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
