{
  "top": "sortpack",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/payload_store.sv",
    "rtl/ingress.sv",
    "rtl/sort_network.sv",
    "rtl/bank_xbar.sv",
    "rtl/prefetch.sv",
    "rtl/merge_node.sv",
    "rtl/merge_tree.sv",
    "rtl/pack.sv",
    "rtl/tx_stage.sv",
    "rtl/sequencer.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_sync.sv",
    "rtl/sortpack.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sortpack_tb",
    "files": ["tb/sortpack_tb.sv"],
    "inc": [],
    "data": ["tests/cases/directed_beats.hex", "tests/cases/directed_words.hex", "tests/cases/directed_counts.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scattered +seed=2",
      "+test=sizes +seed=3",
      "+test=duplicates +seed=4",
      "+test=backpressure +seed=5",
      "+test=core_reset_ring_held +seed=6",
      "+test=ring_reset_core_held +seed=7",
      "+test=config +seed=8",
      "+test=errors +seed=9",
      "+test=wake +seed=10",
      "+test=directed",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sortpack_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_vector_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
