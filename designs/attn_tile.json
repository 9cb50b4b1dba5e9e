{
  "top": "attn_tile",
  "files": [
    "rtl/attn_clock_gate.sv",
    "rtl/attn_pe.sv",
    "rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attn_array_tb",
    "files": [
      "rtl/attn_sync.sv",
      "rtl/attn_sram.sv",
      "rtl/attn_entry.sv",
      "rtl/attn_query_buf.sv",
      "rtl/attn_edge.sv",
      "rtl/attn_pfifo.sv",
      "rtl/attn_seq.sv",
      "rtl/attn_div.sv",
      "rtl/attn_norm.sv",
      "rtl/attn_out_buf.sv",
      "rtl/attn_ring.sv",
      "rtl/attn_array.sv",
      "model/attn_model_pkg.sv",
      "tb/attn_array_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=random +seed=8 +period_ns=1.0",
      "+test=reset_core +seed=2 +period_ns=1.0",
      "+test=reset_ring +seed=3 +period_ns=1.0",
      "+test=reset_both +seed=4 +period_ns=1.0",
      "+test=corners +seed=5 +period_ns=1.0",
      "+test=long +period_ns=1.0",
      "+test=review +seed=6 +period_ns=1.0",
      "+test=ring +seed=7 +period_ns=1.0"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "model/attn_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_tile/settings.tcl",
    "sdc": [
      "constraints/attn_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
