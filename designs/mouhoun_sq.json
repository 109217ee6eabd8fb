{
  "top": "mouhoun_sq",
  "files": [
    "rtl/sq_pkg.sv",
    "rtl/sq_clock_gate.sv",
    "rtl/sq_tile_range.sv",
    "rtl/sq_tile_entry.sv",
    "rtl/sq_tile_search.sv",
    "rtl/sq_tile_pick.sv",
    "rtl/sq_tile.sv",
    "rtl/sq_reset.sv",
    "rtl/sq_store_control.sv",
    "rtl/sq_drain.sv",
    "rtl/sq_axi.sv",
    "rtl/sq_counters.sv",
    "rtl/sq_load_bypass.sv",
    "rtl/sq_pick_group.sv",
    "rtl/sq_load_merge.sv",
    "rtl/sq_load_path.sv",
    "rtl/mouhoun_sq.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mouhoun_sq_tb",
    "files": [
      "tb/sq_ref_model.sv",
      "tb/sq_bench.sv",
      "tb/mouhoun_sq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bursts +seed=2",
      "+test=forward +seed=3",
      "+test=wrap +seed=4",
      "+test=drain +seed=5",
      "+test=flush +seed=6",
      "+test=collide +seed=7",
      "+test=axi,port_disable +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_axi +seed=10",
      "+test=reset_transfer +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/mouhoun_sq/config.mk",
    "sdc": [
      "flow/mouhoun_sq/mouhoun_sq.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "tb/sq_ref_model.sv",
  "macros": [
    "sq_tile"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_searches_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
