{
  "top": "aosta_pbuf",
  "files": [
    "rtl/pbuf_pkg.sv",
    "rtl/pbuf_sync.sv",
    "rtl/pbuf_reset_sync.sv",
    "rtl/pbuf_clock_gate.sv",
    "rtl/pbuf_sram_256x256.sv",
    "rtl/pbuf_rf_128x64.sv",
    "rtl/pbuf_ingress.sv",
    "rtl/pbuf_stamp.sv",
    "rtl/pbuf_alloc.sv",
    "rtl/pbuf_slice.sv",
    "rtl/pbuf_table.sv",
    "rtl/pbuf_sched.sv",
    "rtl/pbuf_claim.sv",
    "rtl/pbuf_rdxbar.sv",
    "rtl/pbuf_reseq.sv",
    "rtl/pbuf_apb.sv",
    "rtl/pbuf_regs.sv",
    "rtl/aosta_pbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aosta_pbuf_tb",
    "files": [
      "tb/pbuf_ref.sv",
      "tb/pbuf_apb_master.sv",
      "tb/aosta_pbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hot_queue",
      "+test=conflicts",
      "+test=stalls",
      "+test=full_buffer",
      "+test=queue_limit",
      "+test=egress_stall",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=same_queue"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/pbuf_ref.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
