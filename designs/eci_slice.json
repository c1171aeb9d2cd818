{
  "top": "eci_slice",
  "files": [
    "rtl/eci_sync.v",
    "rtl/eci_clock_gate.v",
    "rtl/eci_ram_128x64.v",
    "rtl/eci_ram_64x64.v",
    "rtl/eci_stamp.v",
    "rtl/eci_pacer.v",
    "rtl/eci_lane.v",
    "rtl/eci_ack_fifo.v",
    "rtl/eci_delay.v",
    "rtl/eci_verdict.v",
    "rtl/eci_slice_regs.v",
    "rtl/eci_slice.v"
  ],
  "inc": [
    "rtl"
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
      "rtl/eci_reset.v",
      "rtl/eci_pipe.v",
      "rtl/eci_flag_arb.v",
      "rtl/eci_class_table.v",
      "rtl/eci_cfg.v",
      "rtl/eci.v",
      "tb/eci_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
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
  "model": "tb/eci_ref.sv",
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
