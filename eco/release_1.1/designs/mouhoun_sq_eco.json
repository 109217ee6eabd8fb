{
  "top": "mouhoun_sq",
  "files": [
    "build/mouhoun_sq_eco/src/rtl/sq_pkg.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_clock_gate.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_tile_range.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_tile_entry.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_tile_search.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_tile_pick.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_tile.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_reset.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_store_control.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_drain.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_axi.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_counters.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_load_bypass.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_pick_group.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_load_merge.sv",
    "build/mouhoun_sq_eco/src/rtl/sq_load_path.sv",
    "build/mouhoun_sq_eco/src/rtl/mouhoun_sq.sv"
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
      "build/mouhoun_sq_eco/src/tb/sq_ref_model.sv",
      "build/mouhoun_sq_eco/src/tb/sq_bench.sv",
      "build/mouhoun_sq_eco/src/tb/mouhoun_sq_tb.sv"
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
    "config": "flow/mouhoun_sq_eco/config.mk",
    "sdc": [
      "flow/mouhoun_sq/mouhoun_sq.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "build/mouhoun_sq_eco/src/tb/sq_ref_model.sv",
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
