{
  "top": "attn_array",
  "files": [
    "build/eco/src/rtl/attn_clock_gate.sv",
    "build/eco/src/rtl/attn_pe.sv",
    "build/eco/src/rtl/attn_tile.sv",
    "build/eco/src/rtl/attn_sync.sv",
    "build/eco/src/rtl/attn_sram.sv",
    "build/eco/src/rtl/attn_entry.sv",
    "build/eco/src/rtl/attn_query_buf.sv",
    "build/eco/src/rtl/attn_edge.sv",
    "build/eco/src/rtl/attn_pfifo.sv",
    "build/eco/src/rtl/attn_seq.sv",
    "build/eco/src/rtl/attn_div.sv",
    "build/eco/src/rtl/attn_norm.sv",
    "build/eco/src/rtl/attn_out_buf.sv",
    "build/eco/src/rtl/attn_ring.sv",
    "build/eco/src/rtl/attn_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/eco/src/model/attn_model_pkg.sv",
      "build/eco/src/tb/attn_array_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=8",
      "+test=reset_core +seed=2",
      "+test=reset_ring +seed=3",
      "+test=reset_both +seed=4",
      "+test=corners +seed=5",
      "+test=long",
      "+test=review +seed=6",
      "+test=ring,stall +seed=7",
      "+test=held +seed=9",
      "+test=held_resets,stall_resets +seed=10"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst",
    "doc/eco_held.rst",
    "doc/eco_stall.rst"
  ],
  "model": "build/eco/src/model/attn_model_pkg.sv",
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
