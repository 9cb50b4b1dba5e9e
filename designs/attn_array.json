{
  "top": "attn_array",
  "files": [
    "rtl/attn_clock_gate.sv",
    "rtl/attn_pe.sv",
    "rtl/attn_tile.sv",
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
    "rtl/attn_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "attn_array_tb",
    "files": [
      "model/attn_model_pkg.sv",
      "tb/attn_array_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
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
      "+test=ring,stall +seed=7 +period_ns=1.0",
      "+test=held +seed=9 +period_ns=1.0",
      "+test=held_resets,stall_resets +seed=10 +period_ns=1.0"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst",
    "doc/eco_held.rst"
  ],
  "model": "model/attn_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "attn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_array/settings.tcl",
    "sdc": [
      "constraints/attn_array.func.sdc"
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
