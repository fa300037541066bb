{
  "top": "takahe_lpm",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_axi_slave.sv",
    "rtl/lpm_bank_bid.sv",
    "rtl/lpm_bid_queue.sv",
    "rtl/lpm_clock_divider.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_clock_mux.sv",
    "rtl/lpm_control.sv",
    "rtl/lpm_counter.sv",
    "rtl/lpm_credit_queue.sv",
    "rtl/lpm_crossbar.sv",
    "rtl/lpm_exit_queue.sv",
    "rtl/lpm_inflight.sv",
    "rtl/lpm_key_input.sv",
    "rtl/lpm_node_eval.sv",
    "rtl/lpm_node_ram.sv",
    "rtl/lpm_partition.sv",
    "rtl/lpm_partition_clocks.sv",
    "rtl/lpm_queue.sv",
    "rtl/lpm_result_ram.sv",
    "rtl/lpm_result_table.sv",
    "rtl/lpm_return.sv",
    "rtl/lpm_root_lookup.sv",
    "rtl/lpm_root_ram.sv",
    "rtl/lpm_secded_decode.sv",
    "rtl/lpm_secded_encode.sv",
    "rtl/lpm_stage.sv",
    "rtl/lpm_stage_index_fifo.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_table_access.sv",
    "rtl/lpm_top_clocks.sv",
    "rtl/lpm_update_engine.sv",
    "rtl/lpm_update_fifo.sv",
    "rtl/takahe_lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "half_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "update_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "takahe_lpm_tb",
    "files": [
      "tb/lpm_bench_pkg.sv",
      "tb/takahe_lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench.keys.hex",
      "tests/cases/bench.latency.keys.hex",
      "tests/cases/bench.upd.hex",
      "tests/cases/change.change.upd.hex",
      "tests/cases/change.keys.hex",
      "tests/cases/change.upd.hex",
      "tests/cases/errors.change.upd.hex",
      "tests/cases/errors.keys.hex",
      "tests/cases/errors.upd.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=change",
      "+test=saturate",
      "+test=errors",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_half",
      "+test=reset_update",
      "+test=reset_together",
      "+test=reset_sweep",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_256x32",
    "lpm_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/takahe_lpm.tcl",
    "sdc": [
      "constraints/takahe_lpm.func.sdc",
      "constraints/takahe_lpm.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
