{
  "top": "pqe_engine",
  "files": [
    "rtl/pqe_pkg.sv",
    "rtl/pqe_parent_ram.sv",
    "rtl/pqe_frontier_ram.sv",
    "rtl/pqe_visited_ram.sv",
    "rtl/pqe_probe_queue.sv",
    "rtl/pqe_visited_pipeline.sv",
    "rtl/pqe_parent_update.sv",
    "rtl/pqe_frontier.sv",
    "rtl/pqe_lookup.sv",
    "rtl/pqe_fetch_control.sv",
    "rtl/pqe_slice_control.sv",
    "rtl/pqe_slice.sv",
    "rtl/pqe_clock_gate.sv",
    "rtl/pqe_sync.sv",
    "rtl/pqe_reset_sync.sv",
    "rtl/pqe_row_register.sv",
    "rtl/pqe_crossbar.sv",
    "rtl/pqe_query_control.sv",
    "rtl/pqe_path_walker.sv",
    "rtl/pqe_register_block.sv",
    "rtl/pqe_engine.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pqe_engine_tb",
    "files": [
      "tb/pqe_bench_pkg.sv",
      "tb/pqe_fetch_model.sv",
      "tb/pqe_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=2",
      "+test=same_word +seed=3",
      "+test=overflow +seed=4",
      "+test=abort +seed=5",
      "+test=stale_parent +seed=6",
      "+test=core_reset +seed=7",
      "+test=reg_reset +seed=8",
      "+test=min_reset +seed=9",
      "+test=operand_write +seed=10",
      "+test=lookup +seed=11",
      "+test=stalls +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pqe_reference.py",
  "macros": [
    "pqe_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pqe_engine/config.mk",
    "sdc": [
      "constraints/pqe_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
